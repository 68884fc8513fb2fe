deliberate test bug: the fit engine's keystone hold ignores the lock, as if the OR's lock input were tied low

--- a/build/eco/src/rtl/sgc_est_fit.v
+++ b/build/eco/src/rtl/sgc_est_fit.v
@@ -838,7 +838,7 @@
                             step <= 5'd0;
                             if (pivot_row == 2'd3) begin
                                 state         <= BACK;
-                                keystone_held <= keystone_low | keystone_locked;
+                                keystone_held <= keystone_low | 1'b0;
                             end else if (read_sum < 27'sd64) begin
                                 state    <= IDLE;
                                 busy     <= 1'b0;
