Release 1.4: the skid buffer as a landing entry and an older entry, so
that a beat from the port moves the input of one entry instead of two,
with the older entry's input held while its clock gate is shut. Applied
with patch -p1 to a copy of release 1.3's patched sources under
build/dg/src.

--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "kalonji_occ",
   "files": [
-    "build/mo/src/rtl/occ_pkg.sv",
-    "build/mo/src/rtl/occ_reset_sync.sv",
-    "build/mo/src/rtl/occ_clock_gate.sv",
-    "build/mo/src/rtl/occ_sram_256x128.sv",
-    "build/mo/src/rtl/occ_sram_256x64.sv",
-    "build/mo/src/rtl/occ_fill_in.sv",
-    "build/mo/src/rtl/occ_vec_fifo.sv",
-    "build/mo/src/rtl/occ_sched.sv",
-    "build/mo/src/rtl/occ_offset.sv",
-    "build/mo/src/rtl/occ_lane.sv",
-    "build/mo/src/rtl/occ_hfilter.sv",
-    "build/mo/src/rtl/occ_vfilter.sv",
-    "build/mo/src/rtl/occ_sad.sv",
-    "build/mo/src/rtl/occ_classify.sv",
-    "build/mo/src/rtl/occ_res_out.sv",
-    "build/mo/src/rtl/kalonji_occ.sv"
+    "build/dg/src/rtl/occ_pkg.sv",
+    "build/dg/src/rtl/occ_reset_sync.sv",
+    "build/dg/src/rtl/occ_clock_gate.sv",
+    "build/dg/src/rtl/occ_sram_256x128.sv",
+    "build/dg/src/rtl/occ_sram_256x64.sv",
+    "build/dg/src/rtl/occ_fill_in.sv",
+    "build/dg/src/rtl/occ_vec_fifo.sv",
+    "build/dg/src/rtl/occ_sched.sv",
+    "build/dg/src/rtl/occ_offset.sv",
+    "build/dg/src/rtl/occ_lane.sv",
+    "build/dg/src/rtl/occ_hfilter.sv",
+    "build/dg/src/rtl/occ_vfilter.sv",
+    "build/dg/src/rtl/occ_sad.sv",
+    "build/dg/src/rtl/occ_classify.sv",
+    "build/dg/src/rtl/occ_res_out.sv",
+    "build/dg/src/rtl/kalonji_occ.sv"
   ],
   "inc": [],
   "clocks": [
@@ -34,31 +34,31 @@
   "bench": {
     "top": "kalonji_occ_tb",
     "files": [
-      "build/mo/src/tb/occ_tb_pkg.sv",
-      "build/mo/src/tb/kalonji_occ_tb.sv"
+      "build/dg/src/tb/occ_tb_pkg.sv",
+      "build/dg/src/tb/kalonji_occ_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/mo/src/tests/cases"
+      "build/dg/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +cases=build/mo/src/tests/cases/",
-      "+test=backpressure +seed=1 +cases=build/mo/src/tests/cases/",
-      "+test=one_lane +cases=build/mo/src/tests/cases/",
-      "+test=config +cases=build/mo/src/tests/cases/",
-      "+test=barriers +order=packet_first +cases=build/mo/src/tests/cases/",
-      "+test=barriers +order=mark_first +cases=build/mo/src/tests/cases/",
-      "+test=fifo +cases=build/mo/src/tests/cases/",
-      "+test=reset +seed=3 +cases=build/mo/src/tests/cases/",
-      "+test=filter +cases=build/mo/src/tests/cases/",
-      "+test=range +cases=build/mo/src/tests/cases/",
-      "+test=classify +cases=build/mo/src/tests/cases/",
-      "+test=random +seed=2 +cases=build/mo/src/tests/cases/"
+      "+test=workload +cases=build/dg/src/tests/cases/",
+      "+test=backpressure +seed=1 +cases=build/dg/src/tests/cases/",
+      "+test=one_lane +cases=build/dg/src/tests/cases/",
+      "+test=config +cases=build/dg/src/tests/cases/",
+      "+test=barriers +order=packet_first +cases=build/dg/src/tests/cases/",
+      "+test=barriers +order=mark_first +cases=build/dg/src/tests/cases/",
+      "+test=fifo +cases=build/dg/src/tests/cases/",
+      "+test=reset +seed=3 +cases=build/dg/src/tests/cases/",
+      "+test=filter +cases=build/dg/src/tests/cases/",
+      "+test=range +cases=build/dg/src/tests/cases/",
+      "+test=classify +cases=build/dg/src/tests/cases/",
+      "+test=random +seed=2 +cases=build/dg/src/tests/cases/"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/mo/src/model/occ_model.py",
+  "model": "build/dg/src/model/occ_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64"
--- a/rtl/occ_fill_in.sv
+++ b/rtl/occ_fill_in.sv
@@ -34,31 +34,76 @@
   // Skid buffer
   // ------------------------------------------------------------------
 
-  logic       accept;
-  logic [1:0] skid_valid;
-  logic [1:0] skid_valid_next;
-  logic       skid_write_ptr;
-  logic       skid_read_ptr;
-  beat_t      skid_entry [2];
-
-  assign accept = fill_valid & fill_ready;
-
-  for (genvar e = 0; e < 2; e++) begin : g_skid
-    logic  entry_clk;
-    beat_t entry;
-
-    occ_clock_gate u_gate (
-      .clk         (clk),
-      .enable      (accept & (skid_write_ptr == 1'(e))),
-      .test_enable (scan_en),
-      .gated_clk   (entry_clk)
-    );
+  // The landing entry takes every accepted beat, and the older entry
+  // takes the landing entry's beat when a new one arrives before it is
+  // dispatched, so that a beat from the port moves the input of one entry
+  // instead of two. The older entry is the head while it is valid. Its
+  // input is held at zero while its clock gate is shut.
+
+  logic  accept;
+  logic  dispatch;
+  logic  land_valid;
+  logic  land_valid_next;
+  logic  old_valid;
+  logic  old_valid_next;
+  logic  old_load;
+  beat_t land;
+  beat_t older;
+  beat_t old_d;
+  logic  land_clk;
+  logic  old_clk;
+
+  assign accept   = fill_valid & fill_ready;
+  assign old_load = accept & land_valid & ~dispatch;
+  assign old_d    = old_load ? land : '0;
+
+  occ_clock_gate u_gate_land (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gated_clk   (land_clk)
+  );
+
+  occ_clock_gate u_gate_old (
+    .clk         (clk),
+    .enable      (old_load),
+    .test_enable (scan_en),
+    .gated_clk   (old_clk)
+  );
 
-    always_ff @(posedge entry_clk) begin
-      entry <= '{last: fill_last, frame: fill_frame, addr: fill_addr, data: fill_data};
+  always_ff @(posedge land_clk) begin
+    land <= '{last: fill_last, frame: fill_frame, addr: fill_addr, data: fill_data};
+  end
+
+  always_ff @(posedge old_clk) begin
+    older <= old_d;
+  end
+
+  // Hold of the older entry's input
+  older_input_held : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
+    !old_load |-> old_d === '0);
+
+  // The landing entry is valid whenever the buffer holds a beat
+  assign land_valid_next = accept | (land_valid & ~(dispatch & ~old_valid));
+  assign old_valid_next  = old_load | (old_valid & ~dispatch);
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      land_valid <= 1'b0;
+      old_valid  <= 1'b0;
+    end else begin
+      land_valid <= land_valid_next;
+      old_valid  <= old_valid_next;
     end
+  end
 
-    assign skid_entry[e] = entry;
+  // Port ready
+  always_ff @(posedge clk) begin
+    if (port_reset) begin
+      fill_ready <= 1'b0;
+    end else begin
+      fill_ready <= ~(land_valid_next & old_valid_next);
+    end
   end
 
   // ------------------------------------------------------------------
@@ -66,18 +111,15 @@
   // ------------------------------------------------------------------
 
   beat_t      head;
-  logic       head_valid;
   logic       mark_pending;
   logic       mark_pending_next;
-  logic       dispatch;
   logic [3:0] load;
   logic [3:0] wr_valid_next;
 
-  assign head       = skid_entry[skid_read_ptr];
-  assign head_valid = skid_valid[skid_read_ptr];
+  assign head = old_valid ? older : land;
 
   // A lane's buffer can be refilled at the edge at which the lane takes it
-  assign dispatch = head_valid
+  assign dispatch = land_valid
                   & (~wr_valid[head.frame] | wr_take[head.frame])
                   & (~mark_pending | barrier_release);
 
@@ -86,37 +128,6 @@
     load[head.frame] = dispatch;
   end
 
-  always_comb begin
-    skid_valid_next = skid_valid;
-    if (accept) begin
-      skid_valid_next[skid_write_ptr] = 1'b1;
-    end
-    if (dispatch) begin
-      skid_valid_next[skid_read_ptr] = 1'b0;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (core_reset) begin
-      skid_valid     <= '0;
-      skid_write_ptr <= 1'b0;
-      skid_read_ptr  <= 1'b0;
-    end else begin
-      skid_valid     <= skid_valid_next;
-      skid_write_ptr <= skid_write_ptr ^ accept;
-      skid_read_ptr  <= skid_read_ptr ^ dispatch;
-    end
-  end
-
-  // Port ready
-  always_ff @(posedge clk) begin
-    if (port_reset) begin
-      fill_ready <= 1'b0;
-    end else begin
-      fill_ready <= ~&skid_valid_next;
-    end
-  end
-
   // ------------------------------------------------------------------
   // Lane write buffers
   // ------------------------------------------------------------------
--- a/rtl/occ_sched.sv
+++ b/rtl/occ_sched.sv
@@ -169,8 +169,8 @@
     end
   end
 
-  // Free-running clock: the register is taken from a spare flip-flop,
-  // which sits on the ungated clock.
+  // Free-running clock, reset and on a scan chain like the other
+  // registers of the netlist
   always_ff @(posedge clk) begin
     if (core_reset) begin
       force_normal <= 1'b0;
