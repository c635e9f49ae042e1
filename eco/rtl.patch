diff -ruN a/rtl/mdp.sv b/rtl/mdp.sv
--- a/rtl/mdp.sv
+++ b/rtl/mdp.sv
@@ -105,6 +105,8 @@
   logic                             sweep_start;
   logic [CONF_W-1:0]                threshold;
   logic                             epoch;
+  logic [NUM_TABLES-1:0]            table_off;
+  logic [NUM_TABLES-1:0]            table_off_next;
 
   mdp_train u_train (
     .clk           (clk),
@@ -126,8 +128,10 @@
     .clear_addr    (clear_addr),
     .sweep_stop    (sweep_stop),
     .sweep_start   (sweep_start),
-    .threshold     (threshold),
-    .epoch         (epoch)
+    .threshold      (threshold),
+    .epoch          (epoch),
+    .table_off      (table_off),
+    .table_off_next (table_off_next)
   );
 
   // memory test
@@ -223,6 +227,8 @@
       .rst             (rst),
       .scan_en         (scan_en),
       .test_mode       (test_mode),
+      .off             (table_off[J]),
+      .off_next        (table_off_next[J]),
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
@@ -10,6 +10,10 @@
   input  logic                             scan_en,
   input  logic                             test_mode,
 
+  // table disable
+  input  logic                             off,
+  input  logic                             off_next,
+
   // lookups in stage 2
   input  logic [1:0]                       lookup_valid,
   input  logic [1:0][INDEX_W-1:0]          lookup_index,
@@ -115,7 +119,7 @@
     always_ff @(posedge clk) begin
       if (rst) begin
         lane_priority <= 1'b0;
-      end else if (~busy & conflict) begin
+      end else if (~busy & ~off & conflict) begin
         lane_priority <= ~lane_priority;
       end
     end
@@ -142,8 +146,10 @@
       assign sweep_write = (state == SWEEP_WRITE) & idle;
       assign advance = skip | sweep_write;
 
+      // a table turned off stops its sweep as the packet applies, so the
+      // sweep makes no access once the table is off
       always_ff @(posedge clk) begin
-        if (rst | sweep_stop) begin
+        if (rst | sweep_stop | off_next) begin
           state <= SWEEP_STOPPED;
           sweep_pointer <= '0;
         end else if (advance & (sweep_pointer == '1)) begin
@@ -188,6 +194,7 @@
         access_addr = write_addr[b];
         access_wdata = write_data[b];
       end else if (request[0] | request[1]) begin
+        access_ce = ~off;
         access_we = 1'b0;
         access_addr = grant[b][0] ? lane_word[0] : lane_word[1];
       end else begin
@@ -214,7 +221,7 @@
     if (rst) begin
       lane_read <= '0;
     end else begin
-      lane_read <= grant[0] | grant[1];
+      lane_read <= (grant[0] | grant[1]) & {2{~off}};
     end
   end
 
diff -ruN a/rtl/mdp_train.sv b/rtl/mdp_train.sv
--- a/rtl/mdp_train.sv
+++ b/rtl/mdp_train.sv
@@ -27,7 +27,9 @@
   output logic                             sweep_stop,
   output logic                             sweep_start,
   output logic [CONF_W-1:0]                threshold,
-  output logic                             epoch
+  output logic                             epoch,
+  output logic [NUM_TABLES-1:0]            table_off,
+  output logic [NUM_TABLES-1:0]            table_off_next
 );
 
   localparam int LANES = 2;
@@ -102,6 +104,8 @@
   logic [LANES-1:0]                 threshold_write;
   logic [LANES-1:0]                 aging_write;
   logic [LANES-1:0]                 config_clear;
+  logic [LANES-1:0]                 table_off_write;
+  logic [LANES-1:0][NUM_TABLES-1:0] table_off_data;
   logic [AGING_W-1:0]               aging;
   logic                             clear_start;
 
@@ -112,6 +116,8 @@
     assign threshold_write[lane] = config_valid[lane] && config_addr[lane] == CFG_THRESHOLD;
     assign aging_write[lane] = config_valid[lane] && config_addr[lane] == CFG_AGING;
     assign config_clear[lane] = config_valid[lane] && config_addr[lane] == CFG_CLEAR;
+    assign table_off_write[lane] = config_valid[lane] && config_addr[lane] == CFG_TABLE_OFF;
+    assign table_off_data[lane] = port_record[lane][CFG_DATA_LSB +: NUM_TABLES];
   end
 
   assign clear_start = |config_clear;
@@ -135,6 +141,24 @@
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
@@ -198,6 +222,7 @@
     logic                            trainable;
     logic                            raise_useful;
     logic                            no_change;
+    logic                            base_off;
     logic [TABLE_W-1:0]              allocate;
     logic [IDX_W-1:0]                allocate_index;
     logic [TAG_W-1:0]                allocate_tag;
@@ -218,7 +243,7 @@
       assign tag[i] = record[R_TAG_LSB + TAG_W * (i - 1) +: TAG_W];
       assign useful[i] = record[R_USE_LSB + USE_W * (i - 1) +: USE_W];
       assign is_provider[i] = provider == TABLE_W'(i);
-      assign candidate[i] = table_read[i] && useful[i] == '0 && provider < TABLE_W'(i);
+      assign candidate[i] = table_read[i] && useful[i] == '0 && !table_off[i] && (provider < TABLE_W'(i) || base_off);
     end
 
     // provider fields
@@ -251,7 +276,9 @@
     assign raise_useful = confirm && same_distance && !provider_base && alternate_differs && provider_useful != USE_MAX;
     assign saturated = same_distance && provider_confidence == CONF_MAX && !raise_useful;
     assign no_change = confirm ? saturated : no_store && provider_confidence == '0;
-    assign trainable = record[R_EPOCH] == epoch && provider != TABLE_NONE;
+    // with T0 off a violation may have no provider, and still allocates
+    assign base_off = table_off[0] && provider == TABLE_NONE && violation[lane];
+    assign trainable = record[R_EPOCH] == epoch && (provider != TABLE_NONE || base_off);
     assign accept[lane] = port_valid[lane] && port_kind[lane] != KIND_CONFIG && !blocked && trainable && !no_change;
 
     // allocation in the shortest qualifying table
@@ -441,6 +468,11 @@
 
   // stage 3: write requests
   logic [NUM_BANKS-1:0] write_next;
+  logic [NUM_BANKS-1:0] bank_off;
+
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_off
+    assign bank_off[b] = table_off[b / 2];
+  end
 
   assign write_next = ({NUM_BANKS{leave_first}} & writes[0]) | ({NUM_BANKS{leave_second}} & writes[1]);
 
@@ -448,7 +480,8 @@
     if (rst) begin
       wr_valid <= '0;
     end else begin
-      wr_valid <= clear_start ? '0 : write_next;
+      // the table mask stays off the path from the queue head
+      wr_valid <= clear_start ? '0 : write_next & ~bank_off;
     end
   end
 
