diff --git a/rtl/prach_pkg.sv b/rtl/prach_pkg.sv
index aa92c46..f864574 100644
--- a/rtl/prach_pkg.sv
+++ b/rtl/prach_pkg.sv
@@ -55,6 +55,7 @@ package prach_pkg;
   localparam logic [7:0] REG_OCCASIONS = 8'h08;
   localparam logic [7:0] REG_DROPPED = 8'h09;
   localparam logic [7:0] REG_RX_ERRORS = 8'h0A;
+  localparam logic [7:0] REG_BANK_ENABLE = 8'h0B;
   localparam logic [7:0] REG_ROOT_U = 8'h10;
   localparam logic [7:0] REG_ROOT_WIN = 8'h18;
 
diff --git a/rtl/top/prach_top.sv b/rtl/top/prach_top.sv
index 758ebc9..83ac6fc 100644
--- a/rtl/top/prach_top.sv
+++ b/rtl/top/prach_top.sv
@@ -82,6 +82,7 @@ module prach_top
   logic [15:0]                   threshold;
   logic [9:0]                    scale;
   logic [NUM_BANKS-1:0][4:0]     doppler;
+  logic [NUM_BANKS-1:0]          bank_enable;
   logic [MAX_ROOTS-1:0][9:0]     root_u;
   logic [MAX_ROOTS-1:0][9:0]     root_q;
   logic [MAX_ROOTS-1:0][6:0]     root_zones;
@@ -129,6 +130,7 @@ module prach_top
     .threshold(threshold),
     .scale(scale),
     .doppler(doppler),
+    .bank_enable(bank_enable),
     .root_u(root_u),
     .root_q(root_q),
     .root_zones(root_zones),
@@ -201,6 +203,7 @@ module prach_top
   logic [15:0]               shadow_threshold;
   logic [9:0]                shadow_scale;
   logic [NUM_BANKS-1:0][4:0] shadow_doppler;
+  logic [NUM_BANKS-1:0]      shadow_bank_enable;
   logic [6:0]                pass_zones;
   logic [6:0]                pass_group;
   logic [9:0]                pass_dstart;
@@ -230,6 +233,7 @@ module prach_top
     .threshold(threshold),
     .scale(scale),
     .doppler(doppler),
+    .bank_enable(bank_enable),
     .root_u(root_u),
     .root_q(root_q),
     .root_zones(root_zones),
@@ -239,6 +243,7 @@ module prach_top
     .shadow_threshold(shadow_threshold),
     .shadow_scale(shadow_scale),
     .shadow_doppler(shadow_doppler),
+    .shadow_bank_enable(shadow_bank_enable),
     .pass_zones(pass_zones),
     .pass_group(pass_group),
     .pass_dstart(pass_dstart),
@@ -420,10 +425,17 @@ module prach_top
   assign scan_out[SCAN_WIDTH-1:NUM_BANKS*BANK_SCAN_CHAINS] = '0;
 
   // merge and reports
+  logic [NUM_BANKS-1:0]    merge_valid;
   logic                    report_load;
   logic [REPORT_WIDTH-1:0] report_word;
   logic                    report_space;
 
+  // A masked bank's results stop here, but its done word passes, so the pass still ends when every
+  // bank is done.
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_merge_valid
+    assign merge_valid[b] = res_valid[b] && (shadow_bank_enable[b] || res_data[b][RES_DONE]);
+  end
+
   prach_top_merge u_merge (
     .clk(clk),
     .rst_n(core_rst_n),
@@ -432,7 +444,7 @@ module prach_top
     .pass_base(pass_base),
     .pass_final(pass_final),
     .doppler(shadow_doppler),
-    .res_valid(res_valid),
+    .res_valid(merge_valid),
     .res_data(res_data),
     .report_load(report_load),
     .report_word(report_word),
diff --git a/rtl/top/prach_top_regfile.sv b/rtl/top/prach_top_regfile.sv
index 9616029..351b6d6 100644
--- a/rtl/top/prach_top_regfile.sv
+++ b/rtl/top/prach_top_regfile.sv
@@ -20,6 +20,7 @@ module prach_top_regfile
   output logic [15:0]                   threshold,
   output logic [9:0]                    scale,
   output logic [NUM_BANKS-1:0][4:0]     doppler,
+  output logic [NUM_BANKS-1:0]          bank_enable,
   output logic [MAX_ROOTS-1:0][9:0]     root_u,
   output logic [MAX_ROOTS-1:0][9:0]     root_q,
   output logic [MAX_ROOTS-1:0][6:0]     root_zones,
@@ -50,6 +51,7 @@ module prach_top_regfile
   logic write_threshold;
   logic write_scale;
   logic write_doppler;
+  logic write_bank_enable;
   logic ncs_clk;
   logic threshold_clk;
   logic scale_clk;
@@ -61,6 +63,7 @@ module prach_top_regfile
   assign write_threshold = write_strobe && (access_addr == REG_THRESHOLD);
   assign write_scale = write_strobe && (access_addr == REG_SCALE);
   assign write_doppler = write_strobe && (access_addr == REG_DOPPLER);
+  assign write_bank_enable = write_strobe && (access_addr == REG_BANK_ENABLE);
 
   prach_clock_gate u_ncs_gate (
     .clk(clk),
@@ -138,6 +141,15 @@ module prach_top_regfile
     end
   end
 
+  // bank mask
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_enable <= '1;
+    end else if (write_bank_enable) begin
+      bank_enable <= access_wdata[NUM_BANKS-1:0];
+    end
+  end
+
   for (genvar r = 0; r < MAX_ROOTS; r++) begin : g_root
     logic write_root;
     logic write_window;
@@ -242,6 +254,9 @@ module prach_top_regfile
       REG_RX_ERRORS: begin
         read_data[15:0] = rx_errors;
       end
+      REG_BANK_ENABLE: begin
+        read_data[NUM_BANKS-1:0] = bank_enable;
+      end
       default: begin
         for (int r = 0; r < MAX_ROOTS; r++) begin
           if (access_addr == REG_ROOT_U + 8'(r)) begin
diff --git a/rtl/top/prach_top_sequencer.sv b/rtl/top/prach_top_sequencer.sv
index fe18e58..036440b 100644
--- a/rtl/top/prach_top_sequencer.sv
+++ b/rtl/top/prach_top_sequencer.sv
@@ -18,6 +18,7 @@ module prach_top_sequencer
   input  logic [15:0]                       threshold,
   input  logic [9:0]                        scale,
   input  logic [NUM_BANKS-1:0][4:0]         doppler,
+  input  logic [NUM_BANKS-1:0]              bank_enable,
   input  logic [MAX_ROOTS-1:0][9:0]         root_u,
   input  logic [MAX_ROOTS-1:0][9:0]         root_q,
   input  logic [MAX_ROOTS-1:0][6:0]         root_zones,
@@ -29,6 +30,7 @@ module prach_top_sequencer
   output logic [15:0]                       shadow_threshold,
   output logic [9:0]                        shadow_scale,
   output logic [NUM_BANKS-1:0][4:0]         shadow_doppler,
+  output logic [NUM_BANKS-1:0]              shadow_bank_enable,
   output logic [6:0]                        pass_zones,
   output logic [6:0]                        pass_group,
   output logic [9:0]                        pass_dstart,
@@ -155,6 +157,16 @@ module prach_top_sequencer
     end
   end
 
+  // The bank mask is kept off the shadow's clock gate and loads through an enable instead, so that
+  // a metal-only change can build it from plain spare flops on the free-running clock.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_bank_enable <= '1;
+    end else if (shadow_load) begin
+      shadow_bank_enable <= bank_enable;
+    end
+  end
+
   // schedule counters
   seq_state_t state;
   segment_t   segment;
