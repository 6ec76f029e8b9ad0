# ---------------------------------------------------------------------------
# rtl.patch : z0 pair cut in the fit lanes, Z0_WINDOW register
# ---------------------------------------------------------------------------

--- a/rtl/btag_slice.sv
+++ b/rtl/btag_slice.sv
@@ -79,6 +79,7 @@
   logic [11:0]       cut_rmin;
   logic [9:0]        cut_disp;
   logic [7:0]        sigma_l;
+  logic [7:0]        z0_window;
   logic [15:0][7:0]  invsig;
   logic [15:0][3:0]  zcode;
   logic [5:0]        flags;
@@ -232,6 +233,7 @@
     .cut_rmin          (cut_rmin),
     .cut_disp          (cut_disp),
     .sigma_l           (sigma_l),
+    .z0_window         (z0_window),
     .invsig            (invsig),
     .zcode             (zcode),
     .flags             (flags),
@@ -308,6 +310,7 @@
     .rst_n        (unit_rst_n[LANE0]),
     .scan_en      (scan_en),
     .cut_dmin     (cut_dmin),
+    .z0_window    (z0_window),
     .write_valid  (write_valid[0]),
     .write_pair   (write_pair[0]),
     .write_track  (write_track[0]),
@@ -336,6 +339,7 @@
     .rst_n        (unit_rst_n[LANE1]),
     .scan_en      (scan_en),
     .cut_dmin     (cut_dmin),
+    .z0_window    (z0_window),
     .write_valid  (write_valid[1]),
     .write_pair   (write_pair[1]),
     .write_track  (write_track[1]),
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -35,6 +35,7 @@
   output logic [11:0]         cut_rmin,
   output logic [9:0]          cut_disp,
   output logic [7:0]          sigma_l,
+  output logic [7:0]          z0_window,
   output logic [15:0][7:0]    invsig,
   output logic [15:0][3:0]    zcode,
 
@@ -72,7 +73,10 @@
   localparam int FLAG_PACKET_DROP = 4;
   localparam int FLAG_REFUSED     = 5;
 
+  // The window is the first field, so it takes the top bits and every other
+  // field keeps its bit position and its register name.
   typedef struct packed {
+    logic [7:0]       z0_window;
     logic             run;
     logic [3:0]       in_flight;
     logic [6:0][15:0] counters;
@@ -213,6 +217,7 @@
               8'h12: next.cut_rmin = data[11:0];
               8'h13: next.cut_disp = data[9:0];
               8'h14: next.sigma_l  = data[7:0];
+              8'h15: next.z0_window = data[7:0];
               default: ;
             endcase
           end
@@ -252,6 +257,7 @@
               8'h12: readback.word[15:0] = {4'd0, next.cut_rmin};
               8'h13: readback.word[15:0] = {6'd0, next.cut_disp};
               8'h14: readback.word[15:0] = {8'd0, next.sigma_l};
+              8'h15: readback.word[15:0] = {8'd0, next.z0_window};
               default: ;
             endcase
           end
@@ -366,6 +372,7 @@
       state_q.cut_rmin  <= 12'h019;
       state_q.cut_disp  <= 10'h040;
       state_q.sigma_l   <= 8'h40;
+      state_q.z0_window <= 8'hFF;
       state_q.flags     <= 6'd0;
     end else begin
       state_q <= state_next;
@@ -383,6 +390,7 @@
   assign cut_rmin = state_q.cut_rmin;
   assign cut_disp = state_q.cut_disp;
   assign sigma_l  = state_q.sigma_l;
+  assign z0_window = state_q.z0_window;
   assign invsig   = invsig_q;
   assign zcode    = zcode_q;
   assign flags    = state_q.flags;
--- a/rtl/fit_lane.sv
+++ b/rtl/fit_lane.sv
@@ -7,6 +7,7 @@
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic [7:0]         cut_dmin,
+  input  logic [7:0]         z0_window,
   input  logic               write_valid,
   input  logic               write_pair,
   input  logic [3:0]         write_track,
@@ -111,6 +112,8 @@
   logic [3:0]         stage_track1 [READ:FIT10];
   logic [3:0]         stage_track2 [READ:FIT10];
 
+  logic               z0_reject;
+  logic               z0_reject_q;
   logic               reread;
   logic               read_issue;
   logic [1:0]         read_pass;
@@ -147,6 +150,11 @@
         stage_valid[i] <= stage_valid[i-1];
         stage_pass[i]  <= stage_pass[i-1];
       end
+      // The cut takes a whole cycle from READ, so a rejected pair's slot
+      // is emptied on its way into PRE2.
+      if (z0_reject_q) begin
+        stage_valid[PRE2] <= 1'b0;
+      end
     end
   end
 
@@ -302,6 +310,28 @@
     end
   end
 
+  // z0 cut on the pass-1 read
+  // z0_above is not negative when z0_1 - z0_2 exceeds the window, and
+  // z0_below is negative when z0_1 - z0_2 lies below minus the window.
+  logic [14:0] z0_above;
+  logic [14:0] z0_below;
+
+  assign z0_above  = 15'(z0_pipe[0][READ]) - 15'(z0_pipe[1][READ]) - {7'd0, z0_window} - 15'd1;
+  assign z0_below  = 15'(z0_pipe[0][READ]) - 15'(z0_pipe[1][READ]) + {7'd0, z0_window};
+  assign z0_reject = (stage_pass[READ] == FIRST_PASS) && (!z0_above[14] || z0_below[14]);
+
+  // The cut register runs on the lane's clock, beside the read registers
+  // that launch into it. The gate is open in reset and at every edge that
+  // takes a valid pair out of READ; while it is closed PRE1 is empty, so
+  // the value held then clears no slot.
+  always_ff @(posedge lane_clk) begin
+    if (!rst_n) begin
+      z0_reject_q <= 1'b0;
+    end else begin
+      z0_reject_q <= z0_reject;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Split products
   // ---------------------------------------------------------------------------
