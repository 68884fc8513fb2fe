Control
=======

The control side is the register file (``u_regs``), the video input
(``u_vin``), the frame-store relay (``u_fsbus``) and the clock and reset unit
(``u_clkrst``). The register file has an AHB side on ``ahb_clk`` and a core
side on ``core_clk``. The AHB side is the AHB-Lite slave and holds ``ID``,
``CTRL``, ``FRAME_SIZE`` and the written parameter set. The core side holds
the core's copy of the control set and serves reads of the core-domain
registers. The two sides exchange one request at a time over a single
handshake channel, and nothing else crosses between the two clocks.

AHB side
--------

An access is taken at the rising edge of ``ahb_clk`` where ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Its response comes from the
flip-flops ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, so no path
runs from an AHB input to an AHB output. The decision for each access is
made from its address phase alone, and the write data is taken from
``ahb_hwdata`` in its data phase.

.. list-table:: Responses
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - ``ahb_hsize`` other than 3'b010
     - two-cycle ERROR, no effect
   * - Read of ``ID``, ``CTRL``, ``FRAME_SIZE`` or an unused offset, write of
       a read-only or unused offset
     - OKAY with no wait state, unless a control resend is running (below)
   * - Write of ``CTRL``, ``FRAME_SIZE`` or ``PARAM_*``, read of
       ``PARAM_*``, ``STATUS``, ``FRAME_COUNT``, ``FIT_*`` or ``MATCH[i]``
     - one handshake with the core, with ``ahb_hreadyout`` low until it ends

The two-cycle ERROR is ``ahb_hreadyout`` low and ``ahb_hresp`` high for one
cycle, then both high for one cycle. An access that waits for the core and
then fails ends with the same two cycles after its wait states.

A write to the core changes the AHB-side register only when the core has
taken it, so a write that ends with ERROR leaves ``CTRL``, ``FRAME_SIZE`` and
the written parameter set as they were. A parameter write saturates the
16-bit field ``ahb_hwdata[15:0]`` to the limits of its parameter (only the
offset has limits narrower than the field) and sends all four written values.
Bits 31:16 of a parameter write are ignored.

Handshake
---------

Every transfer between the sides is a four-phase handshake. The AHB side
loads the request data and raises ``request``. The core side sees the request
through a two-stage synchronizer, acts on it, loads its acknowledge data and
raises ``acknowledge``. The AHB side sees the acknowledge through a two-stage
synchronizer and drops ``request``, and the core side then drops
``acknowledge``. The transfer has ended when the AHB side sees the
acknowledge low again, and only then is the result used and the next request
data loaded.

.. list-table:: Signals that cross between ``ahb_clk`` and ``core_clk``
   :header-rows: 1
   :widths: 24 14 10 52

   * - Signal
     - Direction
     - Width
     - Scheme
   * - ``request``
     - AHB to core
     - 1
     - two-stage synchronizer, reset to 1 by the core reset
   * - ``request_type``, ``request_data``
     - AHB to core
     - 2, 64
     - held while ``request`` is high, sampled by the core only on the
       rising edge of the synchronized request
   * - ``acknowledge``
     - core to AHB
     - 1
     - two-stage synchronizer, reset to 1 by the AHB reset
   * - ``acknowledge_data``
     - core to AHB
     - 32
     - held from the rising edge of ``acknowledge`` until the next request,
       sampled by the AHB side when the transfer ends
   * - ``core_up``
     - core to AHB
     - 1
     - two-stage synchronizer, low while the core is in reset
   * - ``control_ready``
     - core to AHB
     - 1
     - two-stage synchronizer, low from a core reset until the core has
       taken the resent control set

.. list-table:: Request types
   :header-rows: 1
   :widths: 16 44 40

   * - Type
     - Data
     - Core action
   * - restore
     - ``CTRL`` in bits 31:0, ``FRAME_SIZE`` in bits 63:32
     - loads the control set, sets ``control_ready``
   * - control
     - the same, with the written register
     - loads the control set
   * - parameters
     - T, R, Z and K in bits 15:0, 31:16, 47:32 and 63:48
     - loads ``sw_param_*`` and pulses ``sw_param_valid``
   * - read
     - the word offset of the register (``ahb_haddr[9:2]``)
     - returns the register, or reads the match list first

The request and acknowledge data registers have no reset, and each side
reloads its own only when request and acknowledge are both low. A reset of one
side therefore never changes data that the other side is sampling. Until the
control set has been restored after a core reset, the core side answers every
request other than a restore without acting on it, and the AHB side turns
that answer into ERROR because it then sees ``control_ready`` low.

A core reset sets the core's ``acknowledge`` and its request synchronizer
high. A request that was waiting when the core reset came is therefore
answered as refused and is never carried out later. An AHB reset drops
``request`` at once, and the AHB side starts from a state that waits for
``acknowledge`` to be seen low. When an AHB reset drops the request, the core
side takes any request data within three core clocks, while the AHB side
reloads it no earlier than three AHB cycles after its reset ends, so the AHB
reset cannot change data that the core is taking. A request withdrawn by an AHB reset
during a match-list read is dropped when the read ends.

A handshake takes about 12 AHB cycles at the functional clocks. A match-list
read adds the time that the estimator takes to give the match list free (see
*Estimator*).

Core side
---------

The core side drives the control signals of the core units from the control
set it has received. ``ctrl_run``, ``ctrl_update``, ``ctrl_passes`` and
``ctrl_alpha_shift`` change as soon as a set arrives, and the units that use
them take them at their frame events. ``ctrl_alpha_shift`` is given as the
value that acts, 1 to 4. The frame sizes are applied at the frame events.

.. list-table:: Core-side outputs
   :header-rows: 1
   :widths: 36 64

   * - Outputs
     - Change
   * - ``ctrl_run``, ``ctrl_update``, ``ctrl_passes``, ``ctrl_alpha_shift``
     - when a control set arrives
   * - ``in_width``, ``in_height``
     - at ``frame_start``, from the last set received
   * - ``out_width``, ``out_height``
     - at ``gen_frame_start``, from the last set received
   * - ``sw_param_valid``, ``sw_param_t/r/z/k``
     - pulse and values when a parameter set arrives
   * - ``control_valid``
     - high from the first restore after an AHB reset, low during an AHB
       reset

The received control set has no reset, so a core reset alone keeps it. The
input and output frame sizes return to 1920 × 1080 in a core reset and take
the kept set at the next frame events. ``control_valid`` is cleared by the
AHB reset on a ``core_clk`` edge (see *Resets*), so after power-up the video
input locks only once the first restore has arrived.

Resets
------

The three resets are independent. Each is asserted at once and released on
the second rising edge of its own clock after its port goes high, and in
``test_mode`` it comes straight from the port. The core side of the register
file and the frame-store relay are the exceptions, as described next.

**Core side of the register file.** The core side has two resets of its own,
both synchronized on the free ``core_clk``.

.. list-table:: Resets of the register file's core side
   :header-rows: 1
   :widths: 26 14 60

   * - Synchronizer
     - Port
     - Registers
   * - ``u_clkrst.u_regs_core_reset``
     - ``core_rst_n``
     - every register of ``u_regs.u_core`` but the frame sizes,
       ``control_valid`` and ``served_tag``, and the request synchronizer
       ``u_regs.u_request_sync``
   * - ``u_clkrst.u_control_reset``
     - ``ahb_rst_n``
     - ``control_valid`` and ``served_tag``

Their flip-flops have no reset, and the port drives the first stage's data
pin, so each asserts as well as releases on the second rising edge of
``core_clk`` after its port changes, and changes only just after a clock
edge. The registers keep their asynchronous reset pins, so they are reset
even while the unit gate of the core side stands.

The two-edge assertion is needed because logic under the other reset samples
these registers. The video input, which the units' core reset clears, takes
``control_valid`` at every ``vid_in_sof``, and the control set, which has no
reset, loads with enables from the handshake state. An AHB reset therefore
never clears ``control_valid`` close to the edge that samples a
``vid_in_sof``, and a frame is taken whole or not at all. A ``vid_in_sof``
that the core samples at the first or second rising edge of ``core_clk``
after ``ahb_rst_n`` falls is taken. A core reset never cuts a control-set load, so the set is the old one
or the new one whole.

The frame sizes (``in_width``, ``in_height``, ``out_width``,
``out_height``) stay on the units' core reset, which also clears the
``frame_start`` and ``gen_frame_start`` that load them. The two
synchronizers of ``core_rst_n`` can release one clock apart, and the sizes
released with the units still load the kept set at a ``vid_in_sof`` in the
first clock after a core reset.

The core side sees a core reset two core clocks after the units. A read that
it takes in those clocks samples estimator registers that are being cleared,
but its ``acknowledge`` stays high through the reset, so the read ends with
ERROR and its data is never used.

**Core reset alone.** The AHB side sees the core reset through the ``core_up``
synchronizer. An access that needs the core waits while ``core_up`` is seen
low, and once it has been seen low for four AHB cycles the access ends with
ERROR. The four cycles cover the synchronizer delay, so an access that comes
in the first cycle after the core reset ends never gets ERROR. An access that
was already in the channel when the core side saw the reset gets ERROR as
well, and its handshake finishes in the background, while one whose handshake
the core side had ended by then is served. Writes are the exception to this
rule, as described next. Accesses that do not need the core are served as
usual.

**Writes and the core reset.** Each request carries a one-bit tag
(``request_tag``), which the AHB side sets to the inverse of the last tag
returned by the core side. In the clock in which the core side carries out a
write (``CTRL``, ``FRAME_SIZE``, a parameter set or a restore), it loads the
write and returns the write's tag in ``served_tag``, which passes the
synchronizer ``u_regs.u_served_tag_sync``. ``served_tag`` has no core reset.
The AHB side ends a write with OKAY, and commits it, once it has sent the
write's own request (``access_sent``) and the returned tag equals that
request's, when the handshake ends or when it gives up on the core. A write
that the core side carries out in the clock in which its reset
asserts therefore ends with OKAY although the reset then holds the
acknowledge high, and a write that the core side has not carried out ends
with ERROR and has no effect. A write that ends with ERROR never shows in a
frame, and every write whose values a frame takes ends with OKAY and reads
back. When ``core_up`` is seen high again, the AHB side sends
the restore before any access that needs the core.

**AHB reset alone.** The AHB port takes no transfer, ``ahb_hreadyout`` is
high and ``ahb_hresp`` low. The core keeps running with the control set and
parameters it holds. After the reset the register file holds its reset values
and sends them as a restore. The written parameter set is zero and is not
sent.

**Control resend.** A restore is sent after an AHB reset and whenever the AHB
side sees ``control_ready`` low while the core is out of reset. Every word
access taken while a restore is due or running waits with ``ahb_hreadyout``
low until it has ended, local registers included, and an access of another
size gets its ERROR at once. A restore whose core is reset again
before it is taken is sent again.

**Frame-store reset alone.** The relay's synchronizer
``u_clkrst.u_fs_reset`` asserts as well as releases on the second rising edge
of ``fs_clk`` after ``fs_rst_n`` changes, in the same way as those of the
register file's core side. Its flip-flops have no reset, and the port drives
the first stage's data pin. The reset clears ``stage_valid``, the enable of
the output stage's clock gate, and a gate's enable must change only just
after an edge of its clock, or the gate can pass a partial pulse to data
flip-flops that are loading. ``fs_out_valid`` clears synchronously at the
next edge, so a word taken before the reset still leaves two cycles after it
was offered. From the reset's edge the relay takes no word, ``fs_out_valid``
is low from the edge after it, and the data stages keep their contents, so
``fs_out_data`` keeps the last word that left.

Video input
-----------

``u_vin`` registers the video ports and tracks the raster. It locks on the
first ``vid_in_sof`` after a core reset at which ``control_valid`` is high,
and before that ``vin_valid``, ``vin_sol`` and ``vin_sof`` stay low and no
frame or line event is made. Because a core reset keeps the control set, the
``vid_in_sof`` in the first clock after a core reset ends is taken. The line
index saturates at 2047, so a stopped video makes no further events.

Frame-store relay
-----------------

The relay is two 144-bit stages on ``fs_clk``, the first at the west edge and
the second at the east edge. Each stage loads through its own clock gate,
whose enable is the valid bit that comes with the word (``fs_in_valid`` for
the first stage, the first stage's valid bit for the second). The two valid
bits run on the free ``fs_clk``. A word offered in cycle
*c* leaves in cycle *c* + 2, and ``fs_out_data`` holds while ``fs_out_valid``
is low.

Clock gating
------------

``u_clkrst`` holds one unit gate for each core unit, one for the core side of
the register file, one for its AHB side and one for the relay. Every gate
takes ``scan_en`` as its test enable, so every gate is transparent in shift.

.. list-table:: Enables of the control units
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Enable
   * - ``u_vin``
     - ``vid_in_valid``, ``vid_in_sol`` or ``vid_in_sof``, or either of two
       free-running flip-flops that hold the gate open for two clocks after
       the last of them
   * - register file, core side
     - the synchronized request, ``acknowledge``, a match-list read in
       progress, ``frame_start`` or ``gen_frame_start``
   * - register file, AHB side
     - ``ahb_hsel``, an access or handshake in progress, a restore due,
       ``control_ready`` or ``core_up`` seen low
   * - ``u_fsbus``
     - ``fs_in_valid`` or the first stage's valid bit

The flip-flops that stay on free clocks are the synchronizers, the two
activity flip-flops of ``u_vin`` and the relay's two valid bits.
