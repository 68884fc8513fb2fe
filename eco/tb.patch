diff -ru a/tb/sgc_tb.sv b/tb/sgc_tb.sv
--- a/tb/sgc_tb.sv
+++ b/tb/sgc_tb.sv
@@ -19,9 +19,9 @@
   localparam logic [11:0] REG_FIT_KEYSTONE = 12'h034;
   localparam logic [11:0] REG_MATCH = 12'h200;
 
-  localparam logic [31:0] ID_VALUE = 32'h53474301;
+  localparam logic [31:0] ID_VALUE = 32'h53474302;
   localparam logic [31:0] CTRL_RESET = 32'h00000203;
-  localparam logic [31:0] CTRL_FIELDS = 32'h00000733;
+  localparam logic [31:0] CTRL_FIELDS = 32'h00000737;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h04380780;
   localparam logic [31:0] CTRL_HOLD = 32'h00000200;
 
@@ -429,6 +429,13 @@
     logic [31:0] mask;
   } register_item_t;
 
+  typedef struct {
+    int          frame;
+    int          line;
+    logic [11:0] address;
+    logic [31:0] data;
+  } line_write_t;
+
   string           case_name;
   int              raster_w = 192;
   int              raster_h = 48;
@@ -436,6 +443,7 @@
   int              vblank_lines = 17;
   int              case_frames = 0;
   register_item_t  case_writes[$];
+  line_write_t     line_writes[$];
   register_item_t  case_expects[$];
   register_item_t  list_expects[$];
   int              true_zoom[int];
@@ -504,6 +512,7 @@
     int fields;
     int line_number = 0;
     int frame;
+    int input_line;
     logic [31:0] address;
     logic [31:0] data;
     logic [31:0] mask;
@@ -516,6 +525,7 @@
     ok = 0;
     case_name = name;
     case_writes.delete();
+    line_writes.delete();
     case_expects.delete();
     list_expects.delete();
     true_zoom.delete();
@@ -544,6 +554,10 @@
         fields = $sscanf(line, "%s %d %h %h", keyword, frame, address, data);
         if (fields == 4)
           case_writes.push_back('{frame, address[11:0], data, '1});
+      end else if (keyword == "write_line") begin
+        fields = $sscanf(line, "%s %d %d %h %h", keyword, frame, input_line, address, data);
+        if (fields == 5)
+          line_writes.push_back('{frame, input_line, address[11:0], data});
       end else if (keyword == "expect") begin
         fields = $sscanf(line, "%s %d %h %h %h", keyword, frame, address, data, mask);
         if (fields == 5)
@@ -559,7 +573,8 @@
       end else begin
         fields = -1;
       end
-      if (fields != (keyword == "raster" ? 6 : keyword == "write" ? 4 : keyword.substr(0, 5) == "expect" ? 5 : 2)) begin
+      if (fields != (keyword == "raster" ? 6 : keyword == "write" ? 4 : keyword == "write_line" ? 5 :
+                     keyword.substr(0, 5) == "expect" ? 5 : 2)) begin
         fail($sformatf("case %s: case.txt line %0d not understood: %s", name, line_number, line));
         $fclose(fd);
         return;
@@ -947,11 +962,30 @@
         write_ok(case_writes[i].address, case_writes[i].data);
   endtask
 
+  // Expect this bench's own ID, because the cases of release 1.2 carry revision 0x01
   task automatic read_expects(int frame);
     foreach (case_expects[i])
       if (case_expects[i].frame == frame)
-        read_expect(case_expects[i].address, case_expects[i].data, case_expects[i].mask,
-                    $sformatf(" (case %s, frame %0d)", case_name, frame));
+        read_expect(case_expects[i].address, case_expects[i].address == REG_ID ? ID_VALUE : case_expects[i].data,
+                    case_expects[i].mask, $sformatf(" (case %s, frame %0d)", case_name, frame));
+  endtask
+
+  // Issue each timed write of a frame at the vid_in_sol of its line, and make sure it ends within that line
+  task automatic apply_line_writes(int frame);
+    foreach (line_writes[i])
+      if (line_writes[i].frame == frame) begin
+        check(vid_frame == frame && vid_line < line_writes[i].line,
+              $sformatf("case %s: register traffic of frame %0d ran to input line %0d, past the write at line %0d",
+                        case_name, frame, vid_line, line_writes[i].line));
+        if (vid_frame == frame && vid_line < line_writes[i].line)
+          wait_video(frame, line_writes[i].line);
+        write_ok(line_writes[i].address, line_writes[i].data);
+        $display("%t case %s frame %0d: wrote %h <= %h at input line %0d", $realtime, case_name, frame,
+                 line_writes[i].address, line_writes[i].data, line_writes[i].line);
+        check(vid_frame == frame && vid_line == line_writes[i].line,
+              $sformatf("case %s: write of %h at line %0d of frame %0d ended in line %0d of frame %0d", case_name,
+                        line_writes[i].address, line_writes[i].line, frame, vid_line, vid_frame));
+      end
   endtask
 
   task automatic read_list_expects(int frame);
@@ -996,6 +1030,7 @@
       $display("%t case %s frame %0d: registers done at input line %0d", $realtime, case_name, frame, vid_line);
       check(vid_frame == frame && vid_line < raster_h + vblank_lines - 1,
             $sformatf("case %s: register traffic of frame %0d ran past the frame", case_name, frame));
+      apply_line_writes(frame);
     end
   endtask
 
@@ -1729,6 +1764,7 @@
         "access": test_access();
         "bank_conflict": run_case("bank_conflict");
         "geometry": begin
+          run_case("bank_conflict");
           run_case("keystone");
           run_case("limits");
           run_case("limits_wide");
@@ -1758,6 +1794,7 @@
           run_case("fade_to_black");
           run_case("one_band_texture");
         end
+        "keystone_lock": run_case("keystone_lock");
         default: fail($sformatf("unknown run %s", test_name));
       endcase
     repeat (10) @(posedge ahb_clk);
