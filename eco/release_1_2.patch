diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 00:14:57.543243132 +0000
+++ b/design.json	2026-12-22 00:15:12.619267132 +0000
@@ -1,30 +1,30 @@
 {
   "top": "ddm",
   "files": [
-    "rtl/ddm_pkg.sv",
-    "rtl/ddm_fft_pkg.sv",
-    "rtl/ddm.sv",
-    "rtl/ddm_clock_gate.sv",
-    "rtl/ddm_correlate.sv",
-    "rtl/ddm_fft.sv",
-    "rtl/ddm_fft_ring.sv",
-    "rtl/ddm_fft_shift.sv",
-    "rtl/ddm_fft_stage.sv",
-    "rtl/ddm_fft_twiddle.sv",
-    "rtl/ddm_lag_buffer.sv",
-    "rtl/ddm_map.sv",
-    "rtl/ddm_phasor_rom.sv",
-    "rtl/ddm_replica_in.sv",
-    "rtl/ddm_reset_sync.sv",
-    "rtl/ddm_sample_in.sv",
-    "rtl/ddm_sequencer.sv",
-    "rtl/ddm_sram_1p_256x32.sv",
-    "rtl/ddm_sram_1p_512x64.sv",
-    "rtl/ddm_sram_2p_256x32.sv",
-    "rtl/ddm_sram_2p_512x32.sv",
-    "rtl/ddm_twiddle_rom.sv",
-    "rtl/ddm_zoom.sv",
-    "rtl/ddm_zoom_mac.sv"
+    "build/eco1/rtl/ddm_pkg.sv",
+    "build/eco1/rtl/ddm_fft_pkg.sv",
+    "build/eco1/rtl/ddm.sv",
+    "build/eco1/rtl/ddm_clock_gate.sv",
+    "build/eco1/rtl/ddm_correlate.sv",
+    "build/eco1/rtl/ddm_fft.sv",
+    "build/eco1/rtl/ddm_fft_ring.sv",
+    "build/eco1/rtl/ddm_fft_shift.sv",
+    "build/eco1/rtl/ddm_fft_stage.sv",
+    "build/eco1/rtl/ddm_fft_twiddle.sv",
+    "build/eco1/rtl/ddm_lag_buffer.sv",
+    "build/eco1/rtl/ddm_map.sv",
+    "build/eco1/rtl/ddm_phasor_rom.sv",
+    "build/eco1/rtl/ddm_replica_in.sv",
+    "build/eco1/rtl/ddm_reset_sync.sv",
+    "build/eco1/rtl/ddm_sample_in.sv",
+    "build/eco1/rtl/ddm_sequencer.sv",
+    "build/eco1/rtl/ddm_sram_1p_256x32.sv",
+    "build/eco1/rtl/ddm_sram_1p_512x64.sv",
+    "build/eco1/rtl/ddm_sram_2p_256x32.sv",
+    "build/eco1/rtl/ddm_sram_2p_512x32.sv",
+    "build/eco1/rtl/ddm_twiddle_rom.sv",
+    "build/eco1/rtl/ddm_zoom.sv",
+    "build/eco1/rtl/ddm_zoom_mac.sv"
   ],
   "inc": [],
   "clocks": [
@@ -42,11 +42,11 @@
   "bench": {
     "top": "ddm_tb",
     "files": [
-      "tb/ddm_tb.sv"
+      "build/eco1/tb/ddm_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/tests/cases"
     ],
     "seconds": 20,
     "plusargs": [
@@ -65,7 +65,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/ddm_model.py",
+  "model": "build/eco1/model/ddm_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x32_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
diff -ruN a/rtl/ddm.sv b/rtl/ddm.sv
--- a/rtl/ddm.sv	2026-12-22 00:14:57.541171236 +0000
+++ b/rtl/ddm.sv	2026-12-22 00:15:03.778375289 +0000
@@ -68,6 +68,7 @@
   logic [1:0]  shadow_enables;
   logic [7:0]  shadow_coherent;
   logic [9:0]  shadow_incoherent;
+  logic        shadow_load;
   logic        bank_read_a;
   logic        bank_read_b;
   logic [7:0]  bank_read_index;
@@ -95,6 +96,7 @@
     .shadow_enables    (shadow_enables),
     .shadow_coherent   (shadow_coherent),
     .shadow_incoherent (shadow_incoherent),
+    .shadow_load       (shadow_load),
     .bank_read_a       (bank_read_a),
     .bank_read_b       (bank_read_b),
     .bank_read_index   (bank_read_index),
@@ -138,6 +140,7 @@
     .shadow_enables       (shadow_enables),
     .shadow_coherent      (shadow_coherent),
     .shadow_incoherent    (shadow_incoherent),
+    .shadow_load          (shadow_load),
     .inverse_start        (inverse_start),
     .inverse_codes        (inverse_codes),
     .pass_start           (pass_start),
diff -ruN a/rtl/ddm_map.sv b/rtl/ddm_map.sv
--- a/rtl/ddm_map.sv	2026-12-22 00:14:57.541645625 +0000
+++ b/rtl/ddm_map.sv	2026-12-22 00:15:03.779076242 +0000
@@ -39,6 +39,9 @@
   localparam logic [1:0] WORD_HEADER_2 = 2'd2;
   localparam logic [1:0] WORD_DATA     = 2'd3;
 
+  // Header 2, bits 1:0: 0 in the base layout, 1 after the first metal change
+  localparam logic [1:0] LAYOUT_REVISION = 2'd1;
+
   // Dump schedule: a request in pass cycle 2e + 5 reads entry e in the next
   // cycle, and its write is decided three cycles after the request.
   logic                  dump_read;
@@ -435,7 +438,7 @@
         word_valid = active & ((reserved != 2'd0) | truncated);
       end
       WORD_HEADER_1: word = active_counts;
-      WORD_HEADER_2: word = active_settings;
+      WORD_HEADER_2: word = {active_settings[31:2], LAYOUT_REVISION};
       default: begin
         if (data_ready) begin
           // The upper halves are stale in a frame without code B, whose
diff -ruN a/rtl/ddm_replica_in.sv b/rtl/ddm_replica_in.sv
--- a/rtl/ddm_replica_in.sv	2026-12-22 00:14:57.541789153 +0000
+++ b/rtl/ddm_replica_in.sv	2026-12-22 00:15:03.777986066 +0000
@@ -34,6 +34,7 @@
   output logic [1:0]  shadow_enables,
   output logic [7:0]  shadow_coherent,
   output logic [9:0]  shadow_incoherent,
+  output logic        shadow_load,
 
   // bank reads for the correlator
   input  logic        bank_read_a,
@@ -237,9 +238,11 @@
     end
   end
 
+  assign shadow_load = (word_valid & config_last & word_last & offset_allowed) | !rst_n;
+
   ddm_clock_gate u_shadow_gate (
     .clk       (clk),
-    .enable    ((word_valid & config_last & word_last & offset_allowed) | !rst_n),
+    .enable    (shadow_load),
     .scan_en   (scan_en),
     .gated_clk (shadow_clk)
   );
diff -ruN a/rtl/ddm_sequencer.sv b/rtl/ddm_sequencer.sv
--- a/rtl/ddm_sequencer.sv	2026-12-22 00:14:57.541927598 +0000
+++ b/rtl/ddm_sequencer.sv	2026-12-22 00:15:03.778707111 +0000
@@ -33,6 +33,7 @@
   input  logic [1:0]  shadow_enables,
   input  logic [7:0]  shadow_coherent,
   input  logic [9:0]  shadow_incoherent,
+  input  logic        shadow_load,
 
   // correlator
   output logic        inverse_start,
@@ -181,6 +182,36 @@
     end
   end
 
+  // Mixed settings. settings_written is set by every load of the shadow and
+  // cleared by every copy of the grid and offset into a record, the load
+  // winning in a shared cycle. block_mixed collects it at the copies after the
+  // first of an incoherent block. A block that ends takes its mark to
+  // finished_mixed only if it had more than one coherent block, because the
+  // next block can end before this one's dump pass when it has a single window.
+  logic settings_written;
+  logic block_mixed;
+  logic finished_mixed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settings_written <= 1'b0;
+    end else begin
+      settings_written <= shadow_load | (settings_written & !(window_update & coherent_end));
+    end
+  end
+
+  always_ff @(posedge record_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_mixed    <= 1'b0;
+      finished_mixed <= 1'b0;
+    end else begin
+      block_mixed <= !incoherent_end & (block_mixed | (coherent_end & settings_written));
+      if (incoherent_end && next_block != 10'd0) begin
+        finished_mixed <= block_mixed;
+      end
+    end
+  end
+
   // record of the window in flight and of the one before
   logic        status_clk;
   logic [7:0]  skips_a;
@@ -361,7 +392,8 @@
       pass_header_slot     <= previous_slot;
       pass_header_counts   <= current_counts;
       pass_header_settings <= {previous_offset, previous_coherent, previous_incoherent,
-                               previous_enables[0], previous_enables[1], 4'd0};
+                               previous_enables[0], previous_enables[1],
+                               finished_mixed & !previous_block_first, 3'd0};
     end
   end
 
diff -ruN a/tb/ddm_tb.sv b/tb/ddm_tb.sv
--- a/tb/ddm_tb.sv	2026-12-22 00:14:57.542780004 +0000
+++ b/tb/ddm_tb.sv	2026-12-22 00:15:12.619526214 +0000
@@ -229,7 +229,7 @@
     noise = 32'h6a09e667;
     ready_random = 32'h1d872b41;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"build/eco1/tests/cases/", case_name, "/"};
     missing = "";
     if (!file_exists({folder, "params.hex"}))
       missing = "params.hex";
