diff -ru a/model/sgc_model.py b/model/sgc_model.py
--- a/model/sgc_model.py
+++ b/model/sgc_model.py
@@ -277,7 +277,7 @@
 
 
 # register map
-ID_VALUE = 0x53474301
+ID_VALUE = 0x53474302
 CTRL_RESET = 0x00000203
 FRAME_SIZE_RESET = 0x04380780
 
@@ -300,7 +300,7 @@
 FIT_ADDRESSES = (0x028, 0x02C, 0x030, 0x034)
 MATCH_BASE = 0x200
 
-CTRL_FIELDS = 0x00000733
+CTRL_FIELDS = 0x00000737
 FRAME_SIZE_FIELDS = 0x07FF07FF
 
 STATUS_FIT_APPLIED = 1 << 0
@@ -311,8 +311,9 @@
 STATUS_KEYSTONE_HELD = 1 << 5
 
 
-def ctrl_value(run=1, update=1, passes=1, alpha_shift=2):
-    return (run & 1) | ((update & 1) << 1) | (((passes - 1) & 3) << 4) | ((alpha_shift & 7) << 8)
+def ctrl_value(run=1, update=1, passes=1, alpha_shift=2, keystone_lock=0):
+    return ((run & 1) | ((update & 1) << 1) | ((keystone_lock & 1) << 2) | (((passes - 1) & 3) << 4)
+            | ((alpha_shift & 7) << 8))
 
 
 def frame_size_value(width, height):
@@ -555,11 +556,12 @@
     return max(PIVOT_FLOOR, 1 << (2 * (shift_x + shift_y) + 1))
 
 
-def solve_normal_equations(sums, rhs, floor3=PIVOT_FLOOR):
+def solve_normal_equations(sums, rhs, floor3=PIVOT_FLOOR, locked=False):
     """Fixed-order elimination on 18-bit entries.
 
     Returns (solution, pivots, shift, held): solution is None when a pivot of t, theta or z is below the
-    floor, and held is set when the keystone pivot is below floor3, which makes a3 zero.
+    floor, and held is set when the keystone pivot is below floor3 or the keystone is locked, which makes
+    a3 zero.
     """
     shift = 0
     while (sums[0][0] >> shift) > 65535:
@@ -580,7 +582,7 @@
                 update = divide18(matrix[k][i] * matrix[k][j], matrix[k][k])
                 matrix[i][j] = clamp(matrix[i][j] - update, -LIMIT18, LIMIT18)
     pivots.append(matrix[3][3])
-    held = matrix[3][3] < floor3
+    held = locked or matrix[3][3] < floor3
 
     solution = [0, 0, 0, 0]
     if not held:
@@ -591,8 +593,11 @@
     return solution, pivots, shift, held
 
 
-def fit_matches(entries, params, width, height):
-    """IRLS fit of the residual disparity; entries are the 64-bit words of the used matches."""
+def fit_matches(entries, params, width, height, keystone_lock=False):
+    """IRLS fit of the residual disparity; entries are the 64-bit words of the used matches.
+
+    With keystone_lock every solve holds the keystone, as below its floor.
+    """
     t, r, z, k = (int(value) for value in params)
     shift_x = scale_shift(width)
     shift_y = scale_shift(height)
@@ -636,7 +641,8 @@
                 for kk in range(j, 4):
                     sums[j][kk] += (weighted[j] * basis[kk]) >> 8
                 rhs[j] += (weighted[j] * row["residual"]) >> 8
-        solution, pivots, shift, held = solve_normal_equations(sums, rhs, keystone_floor(shift_x, shift_y))
+        solution, pivots, shift, held = solve_normal_equations(sums, rhs, keystone_floor(shift_x, shift_y),
+                                                               keystone_lock)
         result["iterations"].append(dict(weights=weights, pivots=pivots, shift=shift, solution=solution,
                                          held=held))
         if solution is None:
@@ -838,9 +844,13 @@
         self.status_unknown = 0
 
     # AHB side
-    def write(self, address, data):
+    def write(self, address, data, clock=None):
+        """Register write; clock gives the first and last clock, from the current vid_in_sof, in which the
+        core can take it, and is needed only where it decides the outcome."""
         data &= 0xFFFFFFFF
         if address == ADDRESS["CTRL"]:
+            if (data >> 2) & 1 != self.keystone_lock():
+                self.lock_meets_fit(clock, (data >> 2) & 1)
             self.ctrl = data & CTRL_FIELDS
         elif address == ADDRESS["FRAME_SIZE"]:
             self.frame_size = data & FRAME_SIZE_FIELDS
@@ -879,6 +889,9 @@
     def update(self):
         return (self.ctrl >> 1) & 1
 
+    def keystone_lock(self):
+        return (self.ctrl >> 2) & 1
+
     def passes(self):
         return ((self.ctrl >> 4) & 3) + 1
 
@@ -994,17 +1007,43 @@
             self.overrun_seen = True
 
         record = dict(bands=bands, overrun=overrun, abandoned=abandoned, timing=timing, writes=writes,
-                      params=self.params, fit=None, done=timing[0]["done"])
+                      params=self.params, fit=None, done=timing[0]["done"], frame_count=self.frame_count)
         if timing[0]["done"] is not None:
-            used = [word for word in self.match_list if word >> 63]
-            result = fit_matches(used, self.params, width, height)
-            clocks = [fit_clocks(result, slow) for slow in (False, True)]
-            record["fit"] = result
-            record["fit_end"] = (timing[0]["done"] + clocks[0][0], timing[1]["done"] + clocks[1][0])
-            record["count_end"] = (timing[0]["done"] + clocks[0][1], timing[1]["done"] + clocks[1][1])
+            record["used"] = [word for word in self.match_list if word >> 63]
+            self.fit_frame(record, self.keystone_lock())
         self.pending = record
         return record
 
+    def fit_frame(self, record, keystone_lock):
+        """Fit of a frame whose searches have ended, with the lock that the estimator took at its start."""
+        width, height = self.input_size
+        result = fit_matches(record["used"], record["params"], width, height, bool(keystone_lock))
+        timing = record["timing"]
+        clocks = [fit_clocks(result, slow) for slow in (False, True)]
+        record["fit"] = result
+        record["keystone_lock"] = keystone_lock
+        record["fit_end"] = (timing[0]["done"] + clocks[0][0], timing[1]["done"] + clocks[1][0])
+        record["count_end"] = (timing[0]["done"] + clocks[0][1], timing[1]["done"] + clocks[1][1])
+
+    def lock_meets_fit(self, clock, keystone_lock):
+        """Refit the current frame when a KEYSTONE_LOCK change reaches the core before its fit starts.
+
+        The fit starts in the clock after search_done and takes the lock then, once for all three iterations.
+        """
+        pending = self.pending
+        if pending is None or pending["fit"] is None or pending["frame_count"] != self.frame_count:
+            return
+        if clock is None:
+            raise TimingAmbiguity("a KEYSTONE_LOCK change after the searches of a frame needs the clocks in "
+                                  "which the core takes it")
+        first, last = clock
+        earliest, latest = (timing["done"] + 1 for timing in pending["timing"])
+        if last < earliest:
+            self.fit_frame(pending, keystone_lock)
+        elif first <= latest:
+            raise TimingAmbiguity(f"a KEYSTONE_LOCK change in clocks {first} to {last} meets the start of a fit "
+                                  f"in clocks {earliest} to {latest}")
+
 # raster minimums
 def _uniform_bands(height, shift, engines=N_ENGINES):
     half_height = height // 2
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -16,13 +16,14 @@
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
-COMMAND = "python3 model/make_cases.py"
+COMMAND = "python3 build/eco/src/model/make_cases.py"
 
 WIDTH = 192
 HEIGHT = 48
 LINE_PERIOD = 288
 
 A = model.ADDRESS
+EXPECT_LINE = 24
 CLEARED_READ_MARGIN = 3000
 ALL_BITS = 0xFFFFFFFF
 
@@ -30,7 +31,7 @@
 def header(comment):
     return [
         f"{comment} Generated file, do not edit.",
-        f"{comment} Written by {COMMAND} from the reference model in model/sgc_model.py.",
+        f"{comment} Written by {COMMAND} from the reference model in model/sgc_model.py with eco/model.patch.",
     ]
 
 
@@ -70,6 +71,15 @@
         self.items.append(f"write {self.frames} {address:03x} {data & ALL_BITS:08x}")
         self.block.write(address, data)
 
+    def write_line(self, line, address, data):
+        """Write issued at the vid_in_sol of input line `line` of the frame just run, ended within that line."""
+        frame = self.frames - 1
+        if frame < 0 or line * self.line_period < EXPECT_LINE * self.line_period + CLEARED_READ_MARGIN \
+                or line >= self.height + self.vertical_blanking:
+            raise ValueError(f"{self.name}: a write at line {line} of frame {frame} meets other traffic")
+        self.items.append(f"write_line {frame} {line} {address:03x} {data & ALL_BITS:08x}")
+        self.block.write(address, data, clock=(line * self.line_period, (line + 1) * self.line_period - 1))
+
     def write_parameters(self, params):
         for address, value in zip(model.PARAM_ADDRESSES, params):
             self.write(address, value & 0xFFFF)
@@ -357,8 +367,9 @@
     return options
 
 
-def closed_loop(case, run=1, update=1, passes=1, alpha_shift=2, start=None):
-    case.write(A["CTRL"], model.ctrl_value(run=run, update=update, passes=passes, alpha_shift=alpha_shift))
+def closed_loop(case, run=1, update=1, passes=1, alpha_shift=2, start=None, keystone_lock=0):
+    case.write(A["CTRL"], model.ctrl_value(run=run, update=update, passes=passes, alpha_shift=alpha_shift,
+                                           keystone_lock=keystone_lock))
     case.write(A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))
     if start is not None:
         case.write_parameters(start)
@@ -497,6 +508,67 @@
     return case
 
 
+# Fit iterations in clocks from the clock after search_done
+FIRST_ITERATION_CLOCKS = 3 + 1690 + 4 + 16 + 8 + 384 + 106
+ITERATION_CLOCKS = 3 + 1690 + 3 + 16 + 8 + 384 + 106
+
+
+def case_keystone_lock():
+    case = Case("keystone_lock", "The raster of keystone_fitted with CTRL.KEYSTONE_LOCK set, then cleared, then set "
+                "by a write that lands while a fit runs, so that this fit is unlocked and the next one locked.",
+                model.Scene(35), width=384, height=256, shifts=(0, 1))
+    closed_loop(case, keystone_lock=1)
+    real = (2.0, 0.0, 0.0, 2.0e-5)
+    frames = 4
+    clear_line = 40
+    for frame in range(frames):
+        options = loop_expect(frame, frames, extra=True)
+        options["check_video"] = False
+        record = case.frame(real, parallax=4.0, **options)
+
+        # Clear the lock before the fit of frame 1 and set it again in its second iteration
+        if frame == 1:
+            start = record["search"]["timing"][1]["done"] + 1
+            set_line = (start + FIRST_ITERATION_CLOCKS + ITERATION_CLOCKS // 2) // case.line_period
+            case.write_line(clear_line, A["CTRL"], model.ctrl_value(keystone_lock=0))
+            case.write_line(set_line, A["CTRL"], model.ctrl_value(keystone_lock=1))
+
+    # Make sure the set lands after the first iteration of that fit and before the end of its second
+    timing = case.records[1]["search"]["timing"]
+    first = set_line * case.line_period
+    last = first + case.line_period - 1
+    if first <= timing[1]["done"] + 1 + FIRST_ITERATION_CLOCKS \
+            or last >= timing[0]["done"] + 1 + FIRST_ITERATION_CLOCKS + ITERATION_CLOCKS:
+        raise ValueError(f"keystone_lock: the write at line {set_line} misses the second iteration of the fit of "
+                         f"frame 1")
+    case.note(f"The lock is set before frame 0, cleared at input line {clear_line} of frame 1, before its fit, and "
+              f"set at input line {set_line} of frame 1, in the second iteration of its fit (clocks {first} to "
+              f"{last} from the vid_in_sof, fit from clock {timing[0]['done'] + 1}).")
+
+    # Make sure every fit takes the lock of its start, and that the fit alone tells a locked one from an unlocked one
+    for frame, lock in enumerate((1, 0, 1)):
+        record = case.records[frame]
+        search = record["search"]
+        fit = search["fit"]
+        if search["keystone_lock"] != lock or not fit["accepted"] or fit["keystone_held"] != bool(lock) \
+                or (fit["residual"].k == 0) != bool(lock):
+            raise ValueError(f"keystone_lock: frame {frame} fit with lock {search['keystone_lock']}, accepted "
+                             f"{fit['accepted']}, keystone held {fit['keystone_held']}, {describe(fit['residual'])}")
+        other = model.fit_matches(search["used"], record["params"], case.width, case.height, not lock)
+        if not other["accepted"] or other["residual"][:3] == fit["residual"][:3]:
+            raise ValueError(f"keystone_lock: frame {frame} gives T, R and Z of {describe(fit['residual'])} with "
+                             f"the lock and without it")
+        case.note(f"frame {frame}: the fit takes KEYSTONE_LOCK = {lock}; with {1 - lock} it would give "
+                  f"{describe(other['residual'])}")
+
+    # Make sure the locked fit of frame 2 keeps a K that the unlocked fit of frame 1 moved
+    if case.records[2]["params"].k == 0 or case.records[3]["params"].k != case.records[2]["params"].k:
+        raise ValueError(f"keystone_lock: K is {case.records[2]['params'].k} in frame 2 and "
+                         f"{case.records[3]['params'].k} in frame 3")
+    note_loop(case, lambda frame: true_parameters(real))
+    return case
+
+
 def case_acquire_written_start():
     case = Case("acquire_written_start", "True offset 10 lines, loop started from software-written values "
                 "6 lines away from identity.", model.Scene(41), shifts=(3, 4))
@@ -724,6 +796,7 @@
     case_column_offsets,
     case_window_edges,
     case_keystone_fitted,
+    case_keystone_lock,
     case_acquire_written_start,
     case_acquire_identity,
     case_offset_beyond_reach,
@@ -777,6 +850,7 @@
     parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
     parser.add_argument("--report", action="store_true", help="print the map accuracy and loop overshoot figures")
     parser.add_argument("--only", nargs="*", help="case builder names to run")
+    parser.add_argument("--cases", default=CASES, help="folder of the cases (default: tests/cases beside the model)")
     arguments = parser.parse_args()
 
     if arguments.report:
@@ -789,7 +863,7 @@
     if arguments.check:
         with tempfile.TemporaryDirectory() as folder:
             names = generate(folder, builders)
-            differences = compare_trees(folder, CASES, names if arguments.only else None)
+            differences = compare_trees(folder, arguments.cases, names if arguments.only else None)
         for line in differences:
             print(line)
         if differences:
@@ -800,11 +874,11 @@
 
     with tempfile.TemporaryDirectory() as folder:
         names = generate(folder, builders)
-        if os.path.isdir(CASES) and not arguments.only:
-            for name in os.listdir(CASES):
-                shutil.rmtree(os.path.join(CASES, name))
+        if os.path.isdir(arguments.cases) and not arguments.only:
+            for name in os.listdir(arguments.cases):
+                shutil.rmtree(os.path.join(arguments.cases, name))
         for name in names:
-            target = os.path.join(CASES, name)
+            target = os.path.join(arguments.cases, name)
             if os.path.isdir(target):
                 shutil.rmtree(target)
             shutil.copytree(os.path.join(folder, name), target)
