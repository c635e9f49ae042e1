diff -ruN a/rtl/mdp.sv b/rtl/mdp.sv
--- a/rtl/mdp.sv
+++ b/rtl/mdp.sv
@@ -105,6 +105,7 @@
   logic                             sweep_start;
   logic [CONF_W-1:0]                threshold;
   logic                             epoch;
+  logic [NUM_TABLES-1:0]            table_off;
 
   mdp_train u_train (
     .clk           (clk),
@@ -127,7 +128,8 @@
     .sweep_stop    (sweep_stop),
     .sweep_start   (sweep_start),
     .threshold     (threshold),
-    .epoch         (epoch)
+    .epoch         (epoch),
+    .table_off     (table_off)
   );
 
   // memory test
@@ -223,6 +225,7 @@
       .rst             (rst),
       .scan_en         (scan_en),
       .test_mode       (test_mode),
+      .off             (table_off[J]),
       .lookup_valid    (stage2_valid),
       .lookup_index    (lookup_index),
       .lookup_tag      (lookup_tag),
diff -ruN a/rtl/mdp_pkg.sv b/rtl/mdp_pkg.sv
--- a/rtl/mdp_pkg.sv
+++ b/rtl/mdp_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [3:0] CFG_THRESHOLD = 4'd0;
   localparam logic [3:0] CFG_AGING = 4'd1;
   localparam logic [3:0] CFG_CLEAR = 4'd2;
+  localparam logic [3:0] CFG_TABLE_OFF = 4'd3;
 
   // history length of tagged table i (1 to NUM_TAGGED): round(4 * 32^((i-1)/(N-1)))
   function automatic int hist_len(input int i);
diff -ruN a/rtl/mdp_table.sv b/rtl/mdp_table.sv
--- a/rtl/mdp_table.sv
+++ b/rtl/mdp_table.sv
@@ -9,6 +9,7 @@
   input  logic                             rst,
   input  logic                             scan_en,
   input  logic                             test_mode,
+  input  logic                             off,
 
   // lookups in stage 2
   input  logic [1:0]                       lookup_valid,
@@ -113,7 +114,7 @@
     assign grant[b][1] = ~busy & request[1] & ~(conflict & ~lane_priority);
 
     always_ff @(posedge clk) begin
-      if (rst) begin
+      if (rst | off) begin
         lane_priority <= 1'b0;
       end else if (~busy & conflict) begin
         lane_priority <= ~lane_priority;
@@ -143,7 +144,7 @@
       assign advance = skip | sweep_write;
 
       always_ff @(posedge clk) begin
-        if (rst | sweep_stop) begin
+        if (rst | sweep_stop | off) begin
           state <= SWEEP_STOPPED;
           sweep_pointer <= '0;
         end else if (advance & (sweep_pointer == '1)) begin
@@ -197,7 +198,8 @@
     end
 
     // memory test mux
-    assign bank_ce[b] = ~rst & (mbist_active ? mbist_ce : access_ce);
+    // a table that is off keeps only the clear, the registered writes and MBIST
+    assign bank_ce[b] = ~rst & (mbist_active ? mbist_ce : access_ce) & (~off | busy);
     assign bank_we[b] = mbist_active ? mbist_we : access_we;
     assign bank_addr[b] = mbist_active ? mbist_addr : access_addr;
     assign bank_wdata[b] = mbist_active ? {WORD_W{mbist_data}} : access_wdata;
@@ -211,7 +213,7 @@
   logic [1:0] lane_bank;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | off) begin
       lane_read <= '0;
     end else begin
       lane_read <= grant[0] | grant[1];
diff -ruN a/rtl/mdp_train.sv b/rtl/mdp_train.sv
--- a/rtl/mdp_train.sv
+++ b/rtl/mdp_train.sv
@@ -27,7 +27,8 @@
   output logic                             sweep_stop,
   output logic                             sweep_start,
   output logic [CONF_W-1:0]                threshold,
-  output logic                             epoch
+  output logic                             epoch,
+  output logic [NUM_TABLES-1:0]            table_off
 );
 
   localparam int LANES = 2;
@@ -47,7 +48,6 @@
   localparam logic [AGING_W-1:0] AGING_RESET = 4'd10;
   localparam logic [CONF_W-1:0] CONF_MAX = '1;
   localparam logic [USE_W-1:0] USE_MAX = '1;
-  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(QUEUE_DEPTH - 1);
 
   // A queued message keeps only what its writes need. provider_kept holds the
   // partner half of a T0 word, or the tag and useful counter of a tagged
@@ -80,6 +80,33 @@
   logic [LANES-1:0][1:0]          port_kind;
   logic [LANES-1:0][DIST_W-1:0]   port_distance;
   logic [LANES-1:0][RECORD_W-1:0] port_record;
+  logic [LANES-1:0][1:0]          trn_kind;
+  logic [LANES-1:0][RECORD_W-1:0] trn_record;
+  logic [LANES-1:0][RECORD_W-1:0] masked_record;
+  logic [NUM_TABLES-1:0]          table_off_next;
+
+  assign trn_kind = {trn1_kind, trn0_kind};
+  assign trn_record = {trn1_record, trn0_record};
+
+  // table disable on a violation's record, with the value in force in its stage 1
+  // A table that is off reads as not read, so the allocation skips it. With T0
+  // off, a violation without a provider takes T0 as its provider, so that it
+  // passes the filter and allocates, and its T0 write is dropped in stage 2.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
+    logic new_violation;
+    logic base_off;
+
+    assign new_violation = trn_kind[lane] == KIND_VIOLATION;
+    assign base_off = table_off_next[0] && new_violation && trn_record[lane][R_PROV_LSB +: 3] == TABLE_NONE;
+
+    always_comb begin
+      masked_record[lane] = trn_record[lane];
+      for (int i = 1; i <= NUM_TAGGED; i++) begin
+        masked_record[lane][R_MASK_LSB + i] = trn_record[lane][R_MASK_LSB + i] && !(table_off_next[i] && new_violation);
+      end
+      masked_record[lane][R_PROV_LSB +: 3] = trn_record[lane][R_PROV_LSB +: 3] & {3{!base_off}};
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -92,7 +119,7 @@
   always_ff @(posedge clk) begin
     port_kind <= {trn1_kind, trn0_kind};
     port_distance <= {trn1_distance, trn0_distance};
-    port_record <= {trn1_record, trn0_record};
+    port_record <= masked_record;
   end
 
   // stage 1: configuration
@@ -102,6 +129,8 @@
   logic [LANES-1:0]                 threshold_write;
   logic [LANES-1:0]                 aging_write;
   logic [LANES-1:0]                 config_clear;
+  logic [LANES-1:0]                 table_off_write;
+  logic [LANES-1:0][NUM_TABLES-1:0] table_off_data;
   logic [AGING_W-1:0]               aging;
   logic                             clear_start;
 
@@ -112,6 +141,8 @@
     assign threshold_write[lane] = config_valid[lane] && config_addr[lane] == CFG_THRESHOLD;
     assign aging_write[lane] = config_valid[lane] && config_addr[lane] == CFG_AGING;
     assign config_clear[lane] = config_valid[lane] && config_addr[lane] == CFG_CLEAR;
+    assign table_off_write[lane] = config_valid[lane] && config_addr[lane] == CFG_TABLE_OFF;
+    assign table_off_data[lane] = port_record[lane][CFG_DATA_LSB +: NUM_TABLES];
   end
 
   assign clear_start = |config_clear;
@@ -135,6 +166,24 @@
     end
   end
 
+  // table disable
+  always_comb begin
+    table_off_next = table_off;
+    if (table_off_write[1]) begin
+      table_off_next = table_off_data[1];
+    end else if (table_off_write[0]) begin
+      table_off_next = table_off_data[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      table_off <= '0;
+    end else begin
+      table_off <= table_off_next;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       epoch <= 1'b0;
@@ -291,9 +340,11 @@
     };
   end
 
-  // free entries are counted before this cycle's departures
-  assign enter[0] = accept[0] && count != SLOT_W'(QUEUE_DEPTH);
-  assign enter[1] = accept[1] && (enter[0] ? count < LAST_SLOT : count != SLOT_W'(QUEUE_DEPTH));
+  // free entries are counted at the start of the cycle, with the entry of the
+  // oldest message free, since it always leaves in stage 2: with twelve queued
+  // one entry is free, and lane 0's message takes it
+  assign enter[0] = accept[0];
+  assign enter[1] = accept[1] && (!enter[0] || count != SLOT_W'(QUEUE_DEPTH));
 
   // queue
   // Entries are paired by the parity of their slot. The two messages that
@@ -441,6 +492,11 @@
 
   // stage 3: write requests
   logic [NUM_BANKS-1:0] write_next;
+  logic [NUM_BANKS-1:0] bank_off;
+
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_off
+    assign bank_off[b] = table_off[b / 2];
+  end
 
   assign write_next = ({NUM_BANKS{leave_first}} & writes[0]) | ({NUM_BANKS{leave_second}} & writes[1]);
 
@@ -448,7 +504,8 @@
     if (rst) begin
       wr_valid <= '0;
     end else begin
-      wr_valid <= clear_start ? '0 : write_next;
+      // the table mask joins the clear, off the path from the queue head
+      wr_valid <= clear_start ? '0 : write_next & ~bank_off;
     end
   end
 
