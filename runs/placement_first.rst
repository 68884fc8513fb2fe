First placement
===============

The first global placement of the integrated RTL, with scan flops swapped in, the power grid and the
pins in place, reached -0.226 ns of setup slack at the slow corner with ideal clocks. Every floorplan
and scan check passed, and early sign-off passed on the placed DEF.

Setup, before the clock tree::

    place: slow corner setup WNS -0.226 ns, TNS -1.830 ns, hold WNS -0.656 ns
    place: fast corner setup WNS 3.081 ns, TNS 0.000 ns, hold WNS -0.272 ns

The worst ends were in the resampler, from ``u_rsmp.s2_bottom`` to the output registers, and the line
store's SRAM read, from ``A_DOUT`` to the capture registers (-0.20 ns). Run 3, on later RTL, met setup.

Placement utilization by region, with cells counted at their centres, against the free row area less
the pin halos::

    region                    width um   free mm2  cells mm2    util
    west_strip                    30.0      0.066      0.004    6.0%
    channel_a                    415.0      0.937      0.491   52.4%
    channel_b                    125.0      0.190      0.094   49.8%
    channel_d                    250.0      0.579      0.235   40.6%
    channel_c                    110.0      0.155      0.071   46.0%
    east_strip                    29.9      0.066      0.001    1.6%
    north_band                  4093.4      1.505      0.614   40.8%
    match_list_slot              562.3      0.423      0.218   51.4%

Wide nets
---------

The reset of the core domain reaches 13,000 flops and scan enable reaches every flop. On a provisional
top that wired the units together before the integrated one arrived, the placer's repair strung both
into chains of buffers across the die, and timing scan enable against ``core_clk`` alone left a 0 ns
window to the ``fs_clk`` flops (-7.7 ns). Two changes were made before this run:
``repair_design -pre_placement`` plans the buffers of the wide nets before global placement, and the
layout constraints bound scan enable to 8 ns instead of holding it constant.

The reset path still runs through a string of buffers. Its worst recovery slack at the slow corner:

===============  ==========  ==================
Run              Slack (ns)  Buffers on path
===============  ==========  ==================
2 (this run)     0.48        about 50
3                1.34        61
===============  ==========  ==================

Not checked
-----------

Hold, clock skew and routing are not judged before the clock tree and routing stages, which are not
written yet. The reset's buffer string is left to the clock tree stage, where it gets a tree of its own.
