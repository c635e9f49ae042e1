diff -ruN a/model/mdp_model.sv b/model/mdp_model.sv
--- a/model/mdp_model.sv
+++ b/model/mdp_model.sv
@@ -62,6 +62,8 @@
   localparam int MBIST_EARLIEST = 1536;
   localparam int MBIST_LATEST = 2600;
 
+  localparam logic [3:0] TABLE_OFF_ADDRESS = 4'd3;
+
   // record fields
 
   function automatic logic [2:0] rec_provider(record_t r);
@@ -349,11 +351,12 @@
 
   // configuration, epoch and clear state
 
-  logic [CONF_W-1:0] threshold;
-  logic [3:0]        aging;
-  logic              epoch;
-  logic              clear_run;
-  logic [ADDR_W-1:0] clear_word;
+  logic [CONF_W-1:0]     threshold;
+  logic [3:0]            aging;
+  logic [NUM_TABLES-1:0] table_off;
+  logic                  epoch;
+  logic                  clear_run;
+  logic [ADDR_W-1:0]     clear_word;
 
   // training write registers (stage 3) and aging sweeps
 
@@ -401,7 +404,8 @@
       logic [ADDR_W-1:0] word [2];
       table_number = b / 2;
       for (int n = 0; n < 2; n++) begin
-        lane_request[n][b] = lookup_valid_s1[n] && (int'(lane_index(n, table_number)) % 2 == b % 2);
+        lane_request[n][b] = lookup_valid_s1[n] && !table_off[table_number]
+                             && (int'(lane_index(n, table_number)) % 2 == b % 2);
         word[n] = word_of(lane_index(n, table_number));
       end
 
@@ -443,6 +447,8 @@
           grant[winner][table_number] = 1'b1;
         end
         bank_addr[b] = word[winner];
+      end else if (b >= 2 && table_off[table_number]) begin
+        bank_ce[b] = 1'b0;
       end else if (b >= 2 && sweep_state[b] == SWEEP_READ) begin
         bank_ce[b] = 1'b1;
         bank_addr[b] = sweep_pointer[b];
@@ -473,10 +479,11 @@
     end
   end
 
-  // arbitration state: the loser of a lane conflict wins the next one
+  // arbitration state: the loser of a lane conflict wins the next one, and
+  // lane 0 the first one after reset or after the table was off
   always_ff @(posedge core_clk) begin
     for (int b = 0; b < NUM_BANKS; b++) begin
-      if (reset) begin
+      if (reset || table_off[b / 2]) begin
         conflict_priority[b] <= 1'b0;
       end else if (bank_conflict[b]) begin
         conflict_priority[b] <= !conflict_priority[b];
@@ -671,9 +678,36 @@
               || new_useful != old_useful;
   endfunction
 
+  // With T0 off in stage 1 a violation without a provider is queued with T0
+  // as its provider, so that it is trained from the record's T0 index and
+  // word like any base update.
+  function automatic record_t trained_record(logic [1:0] kind, record_t r,
+                                             logic [NUM_TABLES-1:0] off);
+    if (kind == KIND_VIOLATION && rec_provider(r) == TABLE_NONE && off[0]) begin
+      r[R_PROV_LSB +: 3] = 3'd0;
+    end
+    return r;
+  endfunction
+
+  // The allocation target is chosen once, in stage 1, from the tables that are
+  // on then.
+  function automatic logic [2:0] allocation_choice(logic [1:0] kind, record_t r,
+                                                   logic [NUM_TABLES-1:0] off);
+    if (kind != KIND_VIOLATION) begin
+      return TABLE_NONE;
+    end
+    for (int i = int'(rec_provider(r)) + 1; i <= NUM_TAGGED; i++) begin
+      if (rec_read(r, i) && rec_useful(r, i) == 0 && !off[i]) begin
+        return 3'(i);
+      end
+    end
+    return TABLE_NONE;
+  endfunction
+
   // the words that one message writes: the provider's and the allocated one
   function automatic void message_writes(logic [1:0] kind, logic [DIST_W-1:0] distance,
-                                         record_t r, output write_t provider_write,
+                                         record_t r, logic [2:0] allocation,
+                                         output write_t provider_write,
                                          output write_t allocate_write);
     logic [2:0]        provider;
     logic [DIST_W-1:0] new_distance;
@@ -703,28 +737,28 @@
                              new_useful, 1'b1, 8'b0};
     end
 
-    if (kind == KIND_VIOLATION) begin
-      for (int i = int'(provider) + 1; i <= NUM_TAGGED; i++) begin
-        if (!allocate_write.valid && rec_read(r, i) && rec_useful(r, i) == 0) begin
-          logic [BASE_IDX_W-1:0] index;
-          index = BASE_IDX_W'(rec_index(r, i));
-          allocate_write.valid = 1'b1;
-          allocate_write.bank = bank_of(i, index);
-          allocate_write.addr = word_of(index);
-          allocate_write.data = {rec_tag(r, i), distance, 3'd1, 2'd0, 1'b1, 8'b0};
-        end
-      end
+    if (allocation != TABLE_NONE) begin
+      logic [BASE_IDX_W-1:0] index;
+      index = BASE_IDX_W'(rec_index(r, int'(allocation)));
+      allocate_write.valid = 1'b1;
+      allocate_write.bank = bank_of(int'(allocation), index);
+      allocate_write.addr = word_of(index);
+      allocate_write.data = {rec_tag(r, int'(allocation)), distance, 3'd1, 2'd0, 1'b1, 8'b0};
     end
   endfunction
 
-  logic [CONF_W-1:0] threshold_next;
-  logic [3:0]        aging_next;
-  logic [1:0]        enter;
-  int                violations_entering;
+  logic [CONF_W-1:0]     threshold_next;
+  logic [3:0]            aging_next;
+  logic [NUM_TABLES-1:0] table_off_next;
+  logic [1:0]            enter;
+  record_t               lane_record [2];
+  logic [2:0]            lane_allocation [2];
+  int                    violations_entering;
 
   logic [1:0]        queue_kind [QUEUE_DEPTH];
   logic [DIST_W-1:0] queue_distance [QUEUE_DEPTH];
   record_t           queue_record [QUEUE_DEPTH];
+  logic [2:0]        queue_allocation [QUEUE_DEPTH];
   int                queue_count;
 
   always_comb begin
@@ -733,6 +767,7 @@
 
     threshold_next = threshold;
     aging_next = aging;
+    table_off_next = table_off;
     clear_start = 1'b0;
     for (int n = 0; n < 2; n++) begin
       if (train_valid_s0[n] && train_kind_s0[n] == KIND_CONFIG && !mbist_en) begin
@@ -740,6 +775,7 @@
           CFG_THRESHOLD: threshold_next = train_record_s0[n][6:4];
           CFG_AGING: aging_next = train_record_s0[n][7:4];
           CFG_CLEAR: clear_start = 1'b1;
+          TABLE_OFF_ADDRESS: table_off_next = train_record_s0[n][4 +: NUM_TABLES];
           default: ;
         endcase
       end
@@ -755,12 +791,16 @@
       offer[n] = train_valid_s0[n] && train_kind_s0[n] != KIND_CONFIG
                  && !clear_run && !clear_start && !mbist_en
                  && train_record_s0[n][R_EPOCH] == epoch
-                 && rec_provider(train_record_s0[n]) != TABLE_NONE
+                 && (rec_provider(train_record_s0[n]) != TABLE_NONE
+                     || (train_kind_s0[n] == KIND_VIOLATION && table_off[0]))
                  && (train_kind_s0[n] == KIND_VIOLATION || changed);
+      lane_record[n] = trained_record(train_kind_s0[n], train_record_s0[n], table_off);
+      lane_allocation[n] = allocation_choice(train_kind_s0[n], lane_record[n], table_off);
     end
 
-    // free entries as at the start of the cycle
-    free = QUEUE_DEPTH - queue_count;
+    // free entries at the start of the cycle, the oldest's among them, since
+    // it always leaves in stage 2
+    free = QUEUE_DEPTH - queue_count + (queue_count >= 1 ? 1 : 0);
     enter[0] = offer[0] && free >= 1;
     enter[1] = offer[1] && free >= (enter[0] ? 2 : 1);
 
@@ -780,9 +820,9 @@
   write_t second_writes [2];
 
   always_comb begin
-    message_writes(queue_kind[0], queue_distance[0], queue_record[0],
+    message_writes(queue_kind[0], queue_distance[0], queue_record[0], queue_allocation[0],
                    first_writes[0], first_writes[1]);
-    message_writes(queue_kind[1], queue_distance[1], queue_record[1],
+    message_writes(queue_kind[1], queue_distance[1], queue_record[1], queue_allocation[1],
                    second_writes[0], second_writes[1]);
     leave_first = queue_count >= 1;
     leave_second = queue_count >= 2;
@@ -804,6 +844,7 @@
     if (reset) begin
       threshold <= 3'd1;
       aging <= 4'd10;
+      table_off <= '0;
       epoch <= 1'b0;
       clear_run <= !mbist_en;
       clear_word <= '0;
@@ -815,15 +856,17 @@
         write_data[b] <= '0;
       end
     end else begin
-      int         count;
-      int         sum;
-      logic [1:0] kinds [QUEUE_DEPTH];
+      int                count;
+      int                sum;
+      logic [1:0]        kinds [QUEUE_DEPTH];
       logic [DIST_W-1:0] distances [QUEUE_DEPTH];
-      record_t    records [QUEUE_DEPTH];
-      int         leaving;
+      record_t           records [QUEUE_DEPTH];
+      logic [2:0]        allocations [QUEUE_DEPTH];
+      int                leaving;
 
       threshold <= threshold_next;
       aging <= aging_next;
+      table_off <= table_off_next;
 
       // clear
       if (clear_start) begin
@@ -837,18 +880,18 @@
         end
       end
 
-      // writes for stage 3
+      // writes for stage 3, none to a table that is off in this cycle
       for (int b = 0; b < NUM_BANKS; b++) begin
         write_valid[b] <= 1'b0;
       end
       if (!clear_start) begin
         for (int a = 0; a < 2; a++) begin
-          if (leave_first && first_writes[a].valid) begin
+          if (leave_first && first_writes[a].valid && !table_off[first_writes[a].bank / 2]) begin
             write_valid[first_writes[a].bank] <= 1'b1;
             write_addr[first_writes[a].bank] <= first_writes[a].addr;
             write_data[first_writes[a].bank] <= first_writes[a].data;
           end
-          if (leave_second && second_writes[a].valid) begin
+          if (leave_second && second_writes[a].valid && !table_off[second_writes[a].bank / 2]) begin
             write_valid[second_writes[a].bank] <= 1'b1;
             write_addr[second_writes[a].bank] <= second_writes[a].addr;
             write_data[second_writes[a].bank] <= second_writes[a].data;
@@ -866,18 +909,21 @@
         kinds[e] = '0;
         distances[e] = '0;
         records[e] = '0;
+        allocations[e] = TABLE_NONE;
       end
       for (int e = leaving; e < queue_count; e++) begin
         kinds[count] = queue_kind[e];
         distances[count] = queue_distance[e];
         records[count] = queue_record[e];
+        allocations[count] = queue_allocation[e];
         count++;
       end
       for (int n = 0; n < 2; n++) begin
         if (enter[n]) begin
           kinds[count] = train_kind_s0[n];
           distances[count] = train_distance_s0[n];
-          records[count] = train_record_s0[n];
+          records[count] = lane_record[n];
+          allocations[count] = lane_allocation[n];
           count++;
         end
       end
@@ -888,6 +934,7 @@
         queue_kind[e] <= e < count ? kinds[e] : '0;
         queue_distance[e] <= e < count ? distances[e] : '0;
         queue_record[e] <= e < count ? records[e] : '0;
+        queue_allocation[e] <= e < count ? allocations[e] : TABLE_NONE;
       end
       queue_count <= count;
 
@@ -899,8 +946,11 @@
 
   // aging sweeps of the tagged banks
 
-  assign sweep_start = aging_count + violations_entering >= (1 << aging);
+  assign sweep_start = violations_entering > 0 && aging_count + violations_entering >= (1 << aging);
 
+  // A sweep of a table that is off makes no access and is held stopped at the
+  // end of the cycle. A start sees the TABLE_OFF value in force, so one in the
+  // last cycle off leaves the sweep stopped.
   always_ff @(posedge core_clk) begin
     for (int b = 2; b < NUM_BANKS; b++) begin
       logic advance;
@@ -908,6 +958,9 @@
       if (reset || clear_start) begin
         sweep_state[b] <= SWEEP_STOP;
         sweep_pointer[b] <= '0;
+      end else if (table_off[b / 2]) begin
+        sweep_state[b] <= SWEEP_STOP;
+        sweep_pointer[b] <= '0;
       end else begin
         case (sweep_state[b])
           SWEEP_STOP: begin
