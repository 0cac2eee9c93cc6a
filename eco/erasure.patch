Release 1.1: ERASE_FAILED (CONTROL[2]) erases the reliabilities of failed blocks.
Applied by eco/source.py to a copy of the sources in build/eco/src (patch -p1).

--- a/rtl/cloncurry_sova.sv
+++ b/rtl/cloncurry_sova.sv
@@ -204,6 +204,7 @@
 
   // Parity postprocessor
   logic [1:0] max_flips;
+  logic       erase_failed;
   logic       count_block;
   logic       count_corrected;
   logic       count_failed;
@@ -222,6 +223,7 @@
     .decoder_framed          (decoder_framed),
     .decoder_restart         (decoder_restart),
     .max_flips               (max_flips),
+    .erase_failed            (erase_failed),
     .decoded_valid           (decoded_valid),
     .decoded_bits            (decoded_bits),
     .decoded_reliability_0   (decoded_reliability_0),
@@ -253,6 +255,7 @@
     .count_failed    (count_failed),
     .sync_fault      (sync_fault),
     .max_flips       (max_flips),
+    .erase_failed    (erase_failed),
     .framing_enable  (framing_enable)
   );
 
--- a/rtl/cloncurry_sova_pkg.sv
+++ b/rtl/cloncurry_sova_pkg.sv
@@ -15,6 +15,7 @@
   localparam int BLOCK_STEPS    = 64;
   localparam int TRAINING_STEPS = 128;
   localparam int DECODE_LATENCY = 3 * S + 6;
+  localparam int OUTPUT_LAG     = 102;
 
   // State codes by index, oldest bit first, state 0 at the lowest bits
   localparam logic [4*STATES-1:0] STATE_CODES = {
--- a/rtl/parity_postprocessor.sv
+++ b/rtl/parity_postprocessor.sv
@@ -25,6 +25,7 @@
 
   // Configuration
   input  logic [1:0] max_flips,
+  input  logic       erase_failed,
 
   // Decoded output port
   output logic       decoded_valid,
@@ -54,8 +55,8 @@
   // analysis read, well after its output read. Reads begin with step 0 after
   // reset, so they only reach slots written since then.
   localparam int READ_DELAY   = DECODE_LATENCY + 2;
-  localparam int OUTPUT_WORDS = 51;
-  localparam int OUTPUT_STEPS = 2 * OUTPUT_WORDS;
+  localparam int OUTPUT_STEPS = OUTPUT_LAG;
+  localparam int OUTPUT_WORDS = OUTPUT_STEPS / 2;
   localparam int PROCESS_LAG  = 4;
   localparam int OUTPUT_DELAY = READ_DELAY + OUTPUT_STEPS + PROCESS_LAG + 1;
 
@@ -325,6 +326,23 @@
     end
   end
 
+  // The ERASE_FAILED input trails the applied setting by the output lag, so
+  // its value with a block's first step is the one its analysis began with.
+  logic block_erase;
+  logic stage_erase;
+  logic stage_erased;
+
+  assign stage_erase  = stage_start ? erase_failed : block_erase;
+  assign stage_erased = block_failed && stage_erase;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_erase <= 1'b0;
+    end else begin
+      block_erase <= stage_erase;
+    end
+  end
+
   // Port registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -348,8 +366,8 @@
       count_failed            <= stage_start && block_failed;
       if (stage_valid) begin
         decoded_bits          <= stage_bits ^ stage_flip;
-        decoded_reliability_0 <= stage_reliability_0;
-        decoded_reliability_1 <= stage_reliability_1;
+        decoded_reliability_0 <= stage_erased ? 5'd0 : stage_reliability_0;
+        decoded_reliability_1 <= stage_erased ? 5'd0 : stage_reliability_1;
       end
     end
   end
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -25,6 +25,7 @@
   input  logic       count_failed,
   input  logic       sync_fault,
   output logic [1:0] max_flips,
+  output logic       erase_failed,
   output logic       framing_enable
 );
 
@@ -212,6 +213,7 @@
 
   logic [15:0] hold_count [COUNTERS];
   logic [1:0]  control_max_flips;
+  logic        control_erase_failed;
   logic        counter_read_allowed;
   logic [15:0] held_word;
   logic [7:0]  held_byte;
@@ -232,7 +234,7 @@
       register_value = IDENTITY_VALUE;
     end
     if (select_control) begin
-      register_value = {6'b000000, control_max_flips};
+      register_value = {5'b00000, control_erase_failed, control_max_flips};
     end
     if (select_status) begin
       register_value = {5'b00000, capture_pending, config_applied, ~core_ready};
@@ -270,7 +272,7 @@
 
   // Data byte: write data kept for the commit, read outcome kept for the status byte
   logic       data_clk;
-  logic [1:0] frame_write_data;
+  logic [2:0] frame_write_data;
   logic [2:0] frame_read_outcome;
 
   clock_gate u_data_gate (
@@ -282,10 +284,10 @@
 
   always_ff @(posedge data_clk or negedge ring_rst_sync_n) begin
     if (!ring_rst_sync_n) begin
-      frame_write_data   <= 2'b00;
+      frame_write_data   <= 3'b000;
       frame_read_outcome <= 3'd0;
     end else begin
-      frame_write_data   <= ring_in_data[1:0];
+      frame_write_data   <= ring_in_data[2:0];
       frame_read_outcome <= read_outcome;
     end
   end
@@ -338,9 +340,11 @@
 
   always_ff @(posedge control_clk or negedge ring_rst_sync_n) begin
     if (!ring_rst_sync_n) begin
-      control_max_flips <= 2'b11;
+      control_max_flips    <= 2'b11;
+      control_erase_failed <= 1'b0;
     end else begin
-      control_max_flips <= frame_write_data;
+      control_max_flips    <= frame_write_data[1:0];
+      control_erase_failed <= frame_write_data[2];
     end
   end
 
@@ -365,6 +369,7 @@
 
   logic       transfer_clk;
   logic [1:0] transfer_max_flips;
+  logic       transfer_erase_failed;
 
   clock_gate u_transfer_gate (
     .clk         (ring_clk),
@@ -375,9 +380,11 @@
 
   always_ff @(posedge transfer_clk or negedge ring_rst_sync_n) begin
     if (!ring_rst_sync_n) begin
-      transfer_max_flips <= 2'b11;
+      transfer_max_flips    <= 2'b11;
+      transfer_erase_failed <= 1'b0;
     end else begin
-      transfer_max_flips <= control_max_flips;
+      transfer_max_flips    <= control_max_flips;
+      transfer_erase_failed <= control_erase_failed;
     end
   end
 
@@ -416,10 +423,15 @@
   logic       config_capture;
   logic       shadow_clk;
   logic [1:0] shadow_max_flips;
+  logic       shadow_erase_failed;
   logic       apply_pending;
   logic [1:0] apply_wait;
   logic       config_apply;
   logic       config_discard;
+  logic       applied_erase_failed;
+  logic [6:0] erase_delay;
+  logic       erase_pending;
+  logic       apply_hold;
 
   synchronizer u_config_request_sync (
     .clk      (core_clk),
@@ -446,7 +458,8 @@
   );
 
   always_ff @(posedge shadow_clk) begin
-    shadow_max_flips <= transfer_max_flips;
+    shadow_max_flips    <= transfer_max_flips;
+    shadow_erase_failed <= transfer_erase_failed;
   end
 
   // A ring reset that clears the transfer register near the capture edge can
@@ -464,7 +477,7 @@
       apply_wait    <= 2'd0;
     end else if (config_apply | config_discard) begin
       apply_pending <= 1'b0;
-    end else if (apply_pending) begin
+    end else if (apply_pending & ~apply_hold) begin
       apply_wait    <= apply_wait + 2'd1;
     end
   end
@@ -489,11 +502,39 @@
 
   always_ff @(posedge configuration_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
-      max_flips      <= 2'b11;
-      framing_enable <= 1'b0;
+      max_flips            <= 2'b11;
+      applied_erase_failed <= 1'b0;
+      framing_enable       <= 1'b0;
     end else begin
-      max_flips      <= shadow_max_flips;
-      framing_enable <= 1'b1;
+      max_flips            <= shadow_max_flips;
+      applied_erase_failed <= shadow_erase_failed;
+      framing_enable       <= 1'b1;
+    end
+  end
+
+  // Output copy of ERASE_FAILED
+  // The output pass reads a step OUTPUT_LAG cycles after its analysis, so
+  // erase_failed follows the applied bit OUTPUT_LAG + 1 cycles late, in time
+  // for the port stage. At most one change can be on its way: a word that
+  // arrives meanwhile waits at apply_wait 2 until the copy has caught up.
+  localparam logic [6:0] ERASE_DELAY = 7'(OUTPUT_LAG);
+
+  assign erase_pending = applied_erase_failed ^ erase_failed;
+  assign apply_hold    = apply_pending & (apply_wait == 2'd2) & erase_pending;
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      erase_delay  <= '0;
+      erase_failed <= 1'b0;
+    end else begin
+      if (erase_pending && erase_delay == '0) begin
+        erase_delay <= ERASE_DELAY;
+      end else if (erase_delay != '0) begin
+        erase_delay <= erase_delay - 7'd1;
+      end
+      if (erase_delay == 7'd1) begin
+        erase_failed <= applied_erase_failed;
+      end
     end
   end
 
