diff -ruN a/tb/mdp_tb.sv b/tb/mdp_tb.sv
--- a/tb/mdp_tb.sv
+++ b/tb/mdp_tb.sv
@@ -6,6 +6,8 @@
   localparam int RING = 64;
   localparam int POOL = 128;
 
+  localparam logic [3:0] TABLE_OFF_ADDRESS = 4'd3;
+
   // clocks
   // A clock that is told to stop finishes its high phase and then stays low,
   // so that scan_en and test_mode change with both clocks stopped.
@@ -259,6 +261,37 @@
     return s;
   endfunction
 
+  // record of a lookup that read no table
+  function automatic record_t empty_record(logic epoch);
+    record_t r;
+    r = '0;
+    r[R_PROV_LSB +: 3] = TABLE_NONE;
+    r[R_ALT_LSB +: 3] = TABLE_NONE;
+    r[R_EPOCH] = epoch;
+    return r;
+  endfunction
+
+  // record of a single provider entry, as the load-store unit could return it
+  function automatic record_t made_record(int provider, logic [BASE_IDX_W-1:0] index, int distance,
+                                          int confidence, logic epoch);
+    record_t r;
+    r = '0;
+    r[R_PROV_LSB +: 3] = 3'(provider);
+    r[R_ALT_LSB +: 3] = TABLE_NONE;
+    r[R_MASK_LSB + provider] = 1'b1;
+    r[R_EPOCH] = epoch;
+    r[R_PDIST_LSB +: DIST_W] = DIST_W'(distance);
+    r[R_PCONF_LSB +: CONF_W] = CONF_W'(confidence);
+    if (provider == 0) begin
+      r[R_BASE_IDX_LSB +: BASE_IDX_W] = index;
+      r[R_BASE_LSB + 16 * int'(index[9]) +: 16] = 16'({DIST_W'(distance), CONF_W'(confidence)});
+    end else begin
+      r[R_IDX_LSB + IDX_W * (provider - 1) +: IDX_W] = IDX_W'(index);
+      r[R_TAG_LSB + TAG_W * (provider - 1) +: TAG_W] = TAG_W'(index);
+    end
+    return r;
+  endfunction
+
   // banks that a message writes: the provider's and the allocated table's
   function automatic logic [NUM_BANKS-1:0] message_banks(logic [1:0] kind, record_t r);
     logic [NUM_BANKS-1:0] banks;
@@ -310,6 +343,10 @@
   logic            issued_valid [2][RING];
   logic [PC_W-1:0] issued_pc [2][RING];
 
+  // TABLE_OFF as the packets of each cycle leave it, lane 1 last
+  logic [NUM_TABLES-1:0] table_off_sent;
+  logic [NUM_TABLES-1:0] table_off_after [RING];
+
   // returned records for training
   record_t         pool_record [POOL];
   logic [PC_W-1:0] pool_pc [POOL];
@@ -407,6 +444,7 @@
   bit                edge_test_mode;
   bit                edge_reset;
   bit                edge_mbist;
+  bit                edge_clear;
   bit                edge_access [NUM_BANKS];
   bit                edge_we [NUM_BANKS];
   logic [ADDR_W-1:0] edge_addr [NUM_BANKS];
@@ -422,6 +460,7 @@
     edge_test_mode = test_mode;
     edge_reset = model.reset;
     edge_mbist = mbist_en;
+    edge_clear = model.clear_run;
     for (int b = 0; b < NUM_BANKS; b++) begin
       edge_access[b] = model.bank_ce[b];
       edge_we[b] = model.bank_we[b];
@@ -452,6 +491,13 @@
                    mdp_macro_log::last_wdata[bank], edge_we[bank], edge_addr[bank], edge_wdata[bank]));
   endtask
 
+  // Tj is off in the cycle of the access (now - 1) and in the one before, so
+  // not even a write registered before the change can land
+  function automatic bit table_off_held(int table_number);
+    return table_off_after[(now - 3 + RING) % RING][table_number]
+           && table_off_after[(now - 4 + RING) % RING][table_number];
+  endfunction
+
   task automatic check_macros();
     for (int b = 0; b < NUM_BANKS; b++) begin
       int unsigned accesses;
@@ -490,6 +536,9 @@
           macro_fail(b, accesses, writes, "a macro is enabled after mbist_done");
           return;
         end
+      end else if (accesses != 0 && !edge_clear && table_off_held(b / 2)) begin
+        macro_fail(b, accesses, writes, $sformatf("T%0d is off", b / 2));
+        return;
       end else if (accesses != int'(edge_access[b])) begin
         macro_fail(b, accesses, writes, $sformatf("the model expects %0d accesses", edge_access[b]));
         return;
@@ -533,6 +582,18 @@
       messages_sent += int'(trn0_valid && trn0_kind != KIND_CONFIG);
       messages_sent += int'(trn1_valid && trn1_kind != KIND_CONFIG);
     end
+
+    if (reset_now) begin
+      table_off_sent = '0;
+    end else if (!mbist_en) begin
+      if (trn0_valid && trn0_kind == KIND_CONFIG && trn0_record[3:0] == TABLE_OFF_ADDRESS) begin
+        table_off_sent = trn0_record[4 +: NUM_TABLES];
+      end
+      if (trn1_valid && trn1_kind == KIND_CONFIG && trn1_record[3:0] == TABLE_OFF_ADDRESS) begin
+        table_off_sent = trn1_record[4 +: NUM_TABLES];
+      end
+    end
+    table_off_after[slot] = table_off_sent;
   endtask
 
   task automatic log_outputs();
@@ -552,6 +613,18 @@
       result_hit[n][slot] = hit;
       result_distance[n][slot] = distance;
       result_record[n][slot] = record;
+      if (valid && checking) begin
+        logic [NUM_TABLES-1:0] off;
+        off = table_off_after[slot];
+        if ((rec_mask(record) & off) != '0) begin
+          fail($sformatf("lane %0d: the lookup of cycle %0d reads tables %b, with TABLE_OFF %b",
+                         n, now - 4, rec_mask(record), off));
+        end
+        if (off == '1 && (hit || distance != '0 || record != empty_record(record[R_EPOCH]))) begin
+          fail($sformatf("lane %0d: with every table off the lookup of cycle %0d is not a plain miss: %s",
+                         n, now - 4, rec_text(record)));
+        end
+      end
       if (valid) begin
         predictions_seen++;
         hits_seen += int'(hit);
@@ -566,7 +639,7 @@
             latency_max = latency;
           end
         end
-        if (rec_provider(record) != int'(TABLE_NONE)) begin
+        if (rec_provider(record) != int'(TABLE_NONE) || (pool_missing && rec_mask(record) != '0)) begin
           int p;
           p = pool_total % POOL;
           pool_record[p] = record;
@@ -594,6 +667,7 @@
   bit junk;
   bit pattern_branches;
   bit workload_pairs;
+  bit pool_missing;
   int pool_age_min;
   int pool_reach;
 
@@ -796,15 +870,32 @@
     end
   endtask
 
+  // mostly one or two tables off, with the unused data bits at random
+  function automatic logic [15:0] pick_table_off();
+    logic [15:0] data;
+    data = 16'(random32()) & ~16'((1 << NUM_TABLES) - 1);
+    case (below(4))
+      0: ;
+      1: data[below(NUM_TABLES)] = 1'b1;
+      2: begin
+        data[below(NUM_TABLES)] = 1'b1;
+        data[below(NUM_TABLES)] = 1'b1;
+      end
+      default: data[NUM_TABLES-1:0] = NUM_TABLES'(random32());
+    endcase
+    return data;
+  endfunction
+
   task automatic drive_config();
     if (chance(config_percent)) begin
       int lane;
       lane = below(2);
-      case (below(3))
+      case (below(4))
         0: send_config(lane, CFG_THRESHOLD, 16'(random32()));
         // only raise AGING in mid traffic, so that the count never stands above the new limit
         1: send_config(lane, CFG_AGING, 16'(model.aging + (model.aging != 4'hf)));
-        default: send_config(lane, 4'(3 + below(13)), 16'(random32()));
+        2: send_config(lane, TABLE_OFF_ADDRESS, pick_table_off());
+        default: send_config(lane, 4'(4 + below(12)), 16'(random32()));
       endcase
     end
     if (chance(clear_percent)) begin
@@ -1955,6 +2046,749 @@
     read_back();
   endtask
 
+  // table disable
+
+  logic [PC_W-1:0] fresh_next;
+
+  // with the history at zero a PC below 512 is its own index in every table,
+  // so each of these PCs has words of its own
+  function automatic logic [PC_W-1:0] fresh_pc();
+    fresh_next++;
+    return fresh_next;
+  endfunction
+
+  task automatic set_table_off(int lane, logic [NUM_TABLES-1:0] mask);
+    send_config(lane, TABLE_OFF_ADDRESS, 16'(mask));
+  endtask
+
+  // a packet now, in force from the cycle after next
+  task automatic turn_off(logic [NUM_TABLES-1:0] mask);
+    next_cycle();
+    set_table_off(below(2), mask);
+    run_cycles(3);
+  endtask
+
+  function automatic bit last_hit();
+    return result_hit[0][(now - 4) % RING];
+  endfunction
+
+  // a message in cycle s and a TABLE_OFF packet on the other lane in cycle s + offset
+  task automatic message_around(int offset, logic [1:0] kind, logic [6:0] distance, record_t r,
+                                logic [NUM_TABLES-1:0] mask);
+    int lane;
+    lane = (offset + 4) % 2;
+    for (int c = offset < 0 ? offset : 0; c <= (offset > 0 ? offset : 0); c++) begin
+      next_cycle();
+      if (c == offset) begin
+        set_table_off(1 - lane, mask);
+      end
+      if (c == 0) begin
+        send_message(lane, kind, distance, r);
+      end
+    end
+  endtask
+
+  // the same lookup on both lanes in cycle s and a TABLE_OFF packet in cycle s + offset
+  task automatic lookup_around(int offset, logic [PC_W-1:0] pc, logic [NUM_TABLES-1:0] mask,
+                               output int issued);
+    for (int c = offset < 0 ? offset : 0; c <= (offset > 0 ? offset : 0); c++) begin
+      next_cycle();
+      if (c == offset) begin
+        set_table_off(below(2), mask);
+      end
+      if (c == 0) begin
+        lookup(0, pc, issued);
+        lookup(1, pc, issued);
+      end
+    end
+    wait_result(issued);
+  endtask
+
+  // an entry in T1 (distance 5, confidence 1) over T0, with every longer table empty
+  task automatic make_t1_entry(logic [PC_W-1:0] pc, output record_t r);
+    probe(pc, r);
+    train_and_settle(KIND_VIOLATION, 7'd5, r);
+    probe(pc, r);
+    expect_true(rec_provider(r) == 1 && rec_pdist(r) == 5 && rec_pconf(r) == 1 && rec_mask(r) == '1
+                && rec_useful(r, 2) == 0 && rec_useful(r, 3) == 0,
+                "a violation allocates in T1 over an empty T2 and T3");
+  endtask
+
+  // accesses of a full sweep of bank 7 started in cycle s + 1, by cycle from s:
+  // word 0 read and written, then the empty words behind it
+  localparam int SWEEP_READS = 'b1010_1010_0100;
+  localparam int SWEEP_WRITES = 'b1_0000;
+
+  // a violation in cycle s, which starts the sweeps in cycle s + 1 at AGING 0,
+  // and a TABLE_OFF packet on the other lane in cycle s + offset, followed
+  // by one that turns every table on when one_cycle is set; bit k of reads and
+  // writes is set for an access to the bank in cycle s + k
+  task automatic sweep_around(int offset, bit packet, logic [NUM_TABLES-1:0] mask, int bank,
+                              logic epoch, output int reads, output int writes,
+                              output logic [ADDR_W-1:0] first, input bit one_cycle = 1'b0);
+    int lane;
+    int unsigned count;
+    lane = (offset + 4) % 2;
+    reads = 0;
+    writes = 0;
+    first = '1;
+    count = mdp_macro_log::accesses[bank];
+    for (int c = offset < 0 ? offset : 0; c <= 12; c++) begin
+      next_cycle();
+      if (c >= 1 && mdp_macro_log::accesses[bank] != count) begin
+        if (reads == 0 && writes == 0) begin
+          first = mdp_macro_log::last_addr[bank];
+        end
+        if (mdp_macro_log::last_we[bank]) begin
+          writes |= 1 << (c - 1);
+        end else begin
+          reads |= 1 << (c - 1);
+        end
+      end
+      count = mdp_macro_log::accesses[bank];
+      if (packet && c == offset) begin
+        set_table_off(1 - lane, mask);
+      end
+      if (packet && one_cycle && c == offset + 1) begin
+        set_table_off(1 - lane, '0);
+      end
+      if (c == 0) begin
+        send_message(lane, KIND_VIOLATION, 7'd1, made_record(0, 10'h1fe, 2, 0, epoch));
+      end
+    end
+  endtask
+
+  // word 0 of bank 7 (T3 index 1, looked up by PC 1) valid with useful counter
+  // 3, and T3 on with its sweeps stopped
+  task automatic make_swept_entry(logic epoch);
+    record_t r;
+    turn_off(7'b000_1000);
+    turn_off('0);
+    r = made_record(3, 10'h001, 4, 2, epoch);
+    r[R_USE_LSB + USE_W * 2 +: USE_W] = 2'd3;
+    train_and_settle(KIND_CONFIRM, 7'd4, r);
+    probe(40'h001, r);
+    expect_true(rec_provider(r) == 3 && rec_useful(r, 3) == 3, "a useful entry in word 0 of bank 7");
+  endtask
+
+  // cycles of a packet turning T0 on, counted from a violation's cycle; 0,
+  // the one whose T0 write lands, comes last
+  localparam int T0_ON_OFFSETS [4] = '{-1, 1, 2, 0};
+
+  // the lane that wins the next lane conflict in each bank
+  logic [NUM_BANKS-1:0] lane1_wins;
+
+  // a lane conflict in both banks of every table that is on: lane 0 looks up
+  // PC 'h100 or 'h101 and lane 1 another word of the same bank
+  task automatic conflict_round(logic [NUM_TABLES-1:0] off, string when);
+    int issued [2];
+    for (int bank = 0; bank < 2; bank++) begin
+      next_cycle();
+      lookup(0, 40'h100 | PC_W'(bank), issued[bank]);
+      lookup(1, 40'h102 | PC_W'(bank), issued[bank]);
+    end
+    wait_result(issued[1]);
+    for (int bank = 0; bank < 2; bank++) begin
+      logic [NUM_TABLES-1:0] lane0_read;
+      logic [NUM_TABLES-1:0] lane1_read;
+      lane0_read = rec_mask(result_record[0][issued[bank] % RING]);
+      lane1_read = rec_mask(result_record[1][issued[bank] % RING]);
+      for (int j = 0; j < NUM_TABLES; j++) begin
+        int b;
+        b = 2 * j + bank;
+        if (off[j]) begin
+          expect_true(!lane0_read[j] && !lane1_read[j],
+                      $sformatf("%s: neither lane reads bank %0d of T%0d", when, bank, j));
+        end else begin
+          expect_true(lane0_read[j] == !lane1_wins[b] && lane1_read[j] == lane1_wins[b],
+                      $sformatf("%s: lane %0d wins bank %0d of T%0d, the lanes read %b and %b",
+                                when, lane1_wins[b], bank, j, lane0_read[j], lane1_read[j]));
+          lane1_wins[b] = !lane1_wins[b];
+        end
+      end
+    end
+  endtask
+
+  // two violations sent together in cycle s, with a packet turning T0 on in
+  // cycle s + 1 when asked; gives the cycle s + k of the first write to T0
+  // bank 0 and to the T1 bank of each message (or -1), and the T0 writes
+  task automatic violation_pair(record_t older, record_t younger, bit t0_on, output int t0_write,
+                                output int older_write, output int younger_write,
+                                output int t0_count);
+    int start;
+    int older_bank;
+    int younger_bank;
+    int unsigned t0_base;
+    int unsigned bank0_base;
+    int unsigned older_base;
+    int unsigned younger_base;
+    older_bank = 2 + int'(rec_index(older, 1)[0]);
+    younger_bank = 2 + int'(rec_index(younger, 1)[0]);
+    t0_write = -1;
+    older_write = -1;
+    younger_write = -1;
+
+    next_cycle();
+    send_message(0, KIND_VIOLATION, 7'd30, older);
+    send_message(1, KIND_VIOLATION, 7'd31, younger);
+    start = now;
+    t0_base = mdp_macro_log::writes[0] + mdp_macro_log::writes[1];
+    bank0_base = mdp_macro_log::writes[0];
+    older_base = mdp_macro_log::writes[older_bank];
+    younger_base = mdp_macro_log::writes[younger_bank];
+    for (int k = 1; k <= 8; k++) begin
+      next_cycle();
+      if (k == 1 && t0_on) begin
+        set_table_off(0, '0);
+      end
+      if (t0_write < 0 && mdp_macro_log::writes[0] != bank0_base) begin
+        t0_write = now - 1 - start;
+      end
+      if (older_write < 0 && mdp_macro_log::writes[older_bank] != older_base) begin
+        older_write = now - 1 - start;
+      end
+      if (younger_write < 0 && mdp_macro_log::writes[younger_bank] != younger_base) begin
+        younger_write = now - 1 - start;
+      end
+    end
+    t0_count = int'(mdp_macro_log::writes[0] + mdp_macro_log::writes[1] - t0_base);
+  endtask
+
+  task automatic test_tableoff();
+    logic [PC_W-1:0] pc;
+    logic [PC_W-1:0] other_pc;
+    record_t base;
+    int t0_write;
+    int older_write;
+    int younger_write;
+    int t0_count;
+    logic [PC_W-1:0] held_pc;
+    record_t r;
+    record_t held;
+    record_t queued;
+    int issued;
+    int want;
+    int start;
+    int landed;
+    int unsigned count;
+    logic [ADDR_W-1:0] address;
+    int reads;
+    int writes;
+    logic epoch;
+
+    reset_and_clear();
+    fresh_next = 40'h3f;
+    held_pc = '0;
+
+    // lane 0 wins the first lane conflict after reset, and again in each
+    // bank of a table that was off, even for one cycle
+    lane1_wins = '0;
+    conflict_round('0, "after reset");
+    for (int round = 0; round < 2; round++) begin
+      logic [NUM_TABLES-1:0] mask;
+      mask = round == 0 ? 7'b101_0101 : 7'b010_1010;
+      turn_off(mask);
+      conflict_round(mask, $sformatf("TABLE_OFF %b", mask));
+      turn_off('0);
+      for (int j = 0; j < NUM_TABLES; j++) begin
+        if (mask[j]) begin
+          lane1_wins[2 * j +: 2] = 2'b00;
+        end
+      end
+      conflict_round('0, $sformatf("after TABLE_OFF %b", mask));
+    end
+    next_cycle();
+    set_table_off(0, '1);
+    next_cycle();
+    set_table_off(1, '0);
+    run_cycles(3);
+    lane1_wins = '0;
+    conflict_round('0, "after every table was off for one cycle");
+
+    // T0 off from empty tables: a violation without a provider allocates,
+    // and its T0 write is dropped
+    turn_off(7'b000_0001);
+    pc = fresh_pc();
+    probe(pc, r);
+    expect_true(rec_provider(r) == int'(TABLE_NONE) && rec_mask(r) == 7'b111_1110 && !last_hit(),
+                "with T0 off a lookup of empty tables has no provider");
+    count = mdp_macro_log::writes[0] + mdp_macro_log::writes[1];
+    train_and_settle(KIND_VIOLATION, 7'd5, r);
+    expect_true(mdp_macro_log::writes[0] + mdp_macro_log::writes[1] == count,
+                "no T0 write while T0 is off");
+    probe(pc, r);
+    expect_true(rec_provider(r) == 1 && rec_pdist(r) == 5 && rec_pconf(r) == 1
+                && rec_alternate(r) == int'(TABLE_NONE) && last_hit(),
+                "with T0 off a violation without a provider allocates in T1");
+    train_and_settle(KIND_VIOLATION, 7'd9, r);
+    probe(pc, r);
+    expect_true(rec_provider(r) == 2 && rec_pdist(r) == 9 && rec_alternate(r) == 1
+                && rec_adist(r) == 5 && int'(r[R_ACONF_LSB +: CONF_W]) == 0,
+                "with T0 off the next violation lowers T1 and allocates in T2");
+
+    // two such violations share bank 0 of T0 through their zero T0 index, so
+    // the younger leaves the queue a cycle later
+    pc = fresh_pc();
+    if (pc[0]) begin
+      pc = fresh_pc();
+    end
+    other_pc = fresh_pc();
+    probe(pc, r);
+    probe(other_pc, queued);
+    expect_true(rec_provider(r) == int'(TABLE_NONE) && rec_provider(queued) == int'(TABLE_NONE)
+                && rec_base_index(r) == '0 && rec_base_word(queued) == '0,
+                "records without a provider and without T0 fields");
+    violation_pair(r, queued, 1'b0, t0_write, older_write, younger_write, t0_count);
+    expect_true(older_write == 3 && younger_write == 4 && t0_count == 0,
+                $sformatf("with T0 off the pair writes T1 in cycles s+%0d and s+%0d, not s+3 and s+4, and T0 %0d times",
+                          older_write, younger_write, t0_count));
+    probe(pc, r);
+    probe(other_pc, queued);
+    expect_true(rec_provider(r) == 1 && rec_pdist(r) == 30 && rec_provider(queued) == 1
+                && rec_pdist(queued) == 31, "both violations of the pair allocate in T1");
+
+    // T0 on again holds none of the dropped writes; entries 0 and 512 then
+    // take confidence 1
+    turn_off('0);
+    probe(40'h000, base);
+    expect_true(rec_provider(base) == 0 && rec_base_word(base) == '0,
+                "T0 holds nothing of the violations trained while it was off");
+    probe(40'h200, base);
+    train_and_settle(KIND_CONFIRM, 7'd0, base);
+    probe(40'h000, base);
+    train_and_settle(KIND_CONFIRM, 7'd0, base);
+    probe(40'h000, base);
+    expect_true(rec_base_word(base) == 32'h0001_0001, "entries 0 and 512 of T0 at confidence 1");
+
+    // T0 turned on around such a violation: trained as a T0 update when T0
+    // is off in its stage 1, written when T0 is on in its stage 2
+    foreach (T0_ON_OFFSETS[k]) begin
+      int offset;
+      offset = T0_ON_OFFSETS[k];
+      turn_off(7'b000_0001);
+      pc = fresh_pc();
+      probe(pc, r);
+      message_around(offset, KIND_VIOLATION, 7'd21, r, '0);
+      run_cycles(6);
+      probe(40'h000, base);
+      expect_true(rec_base_word(base) == (offset == 0 ? 32'h0000_00a9 : 32'h0001_0001),
+                  $sformatf("T0 on %0d cycles from a violation without a provider: T0 word 0 is %h",
+                            offset, rec_base_word(base)));
+      probe(pc, r);
+      expect_true(offset < 0 ? rec_provider(r) == 0 && rec_pconf(r) == 0
+                             : rec_provider(r) == 1 && rec_pdist(r) == 21,
+                  $sformatf("T0 on %0d cycles from a violation without a provider: provider T%0d",
+                            offset, rec_provider(r)));
+    end
+
+    // a pair with T0 turned on in the next cycle: the older leaves the queue
+    // while T0 is off, the younger a cycle later and writes T0
+    probe(40'h200, base);
+    train_and_settle(KIND_CONFIRM, 7'd0, base);
+    turn_off(7'b000_0001);
+    pc = fresh_pc();
+    if (pc[0]) begin
+      pc = fresh_pc();
+    end
+    other_pc = fresh_pc();
+    probe(pc, r);
+    probe(other_pc, queued);
+    violation_pair(r, queued, 1'b1, t0_write, older_write, younger_write, t0_count);
+    expect_true(older_write == 3 && younger_write == 4 && t0_write == 4 && t0_count == 1,
+                $sformatf("with T0 on from s+3 the pair writes T1 in s+%0d and s+%0d and T0 %0d times from s+%0d, not in s+3, s+4 and once from s+4",
+                          older_write, younger_write, t0_count, t0_write));
+    probe(40'h000, base);
+    expect_true(rec_base_word(base) == 32'h0000_00f9,
+                $sformatf("the younger gives T0 entry 0 its distance at confidence 1 and clears entry 512: word %h",
+                          rec_base_word(base)));
+    turn_off(7'b000_0001);
+
+    // T0 turned on together with a CLEAR while such violations are queued:
+    // the clear cancels them, so T0 comes back empty
+    pc = fresh_pc();
+    probe(pc, r);
+    for (int k = 0; k < 4; k++) begin
+      next_cycle();
+      send_message(0, KIND_VIOLATION, 7'(50 + k), r);
+      send_message(1, KIND_VIOLATION, 7'(60 + k), r);
+    end
+    next_cycle();
+    set_table_off(1, '0);
+    send_config(0, CFG_CLEAR, 16'd0);
+    expect_true(model.queue_count >= 2, "violations without a provider are queued when T0 is turned on");
+    run_cycles(3);
+    expect_true(model.clear_run, "the CLEAR runs");
+    wait_clear();
+    run_cycles(2);
+    probe(40'h000, base);
+    expect_true(rec_provider(base) == 0 && rec_base_word(base) == '0,
+                $sformatf("T0 turned on with a CLEAR holds no write of the queued violations: word %h",
+                          rec_base_word(base)));
+    probe(pc, r);
+    expect_true(rec_provider(r) == 0 && rec_mask(r) == '1, "T0 turned on with a CLEAR is read again");
+    turn_off(7'b000_0001);
+
+    // commits of records without a provider are still dropped
+    pc = fresh_pc();
+    probe(pc, r);
+    next_cycle();
+    send_message(0, KIND_CONFIRM, 7'd3, r);
+    send_message(1, KIND_NO_STORE, 7'd0, r);
+    run_cycles(6);
+    probe(pc, r);
+    expect_true(rec_provider(r) == int'(TABLE_NONE), "commits without a provider write nothing");
+
+    // a violation without a provider starts the sweeps at AGING 0
+    next_cycle();
+    send_config(1, CFG_AGING, 16'd0);
+    run_cycles(3);
+    pc = fresh_pc();
+    probe(pc, r);
+    count = 0;
+    for (int b = 2; b < NUM_BANKS; b++) begin
+      count -= mdp_macro_log::accesses[b];
+    end
+    train_and_settle(KIND_VIOLATION, 7'd7, r);
+    run_cycles(20);
+    for (int b = 2; b < NUM_BANKS; b++) begin
+      count += mdp_macro_log::accesses[b];
+    end
+    expect_true(count > 2 * (NUM_BANKS - 2), "a violation without a provider counts toward the aging start");
+
+    // the sweep of a table that is turned off stops, stays stopped when the
+    // table is turned on again, and a later start sweeps it from word 0; the
+    // packet goes out with the sweep of bank 8 about to read, past empty words
+    run_cycles(30);
+    while (model.sweep_state[8] != model.SWEEP_READ) begin
+      next_cycle();
+    end
+    set_table_off(0, 7'b001_0001);
+    run_cycles(3);
+    count = mdp_macro_log::accesses[8] + mdp_macro_log::accesses[9];
+    address = mdp_macro_log::last_addr[8];
+    expect_true(address != '0, "the sweep of T4 has passed word 0 when T4 is turned off");
+    run_cycles(60);
+    expect_true(mdp_macro_log::accesses[8] + mdp_macro_log::accesses[9] == count,
+                "the sweep leaves the banks of T4 alone while it is off");
+    turn_off(7'b000_0001);
+    run_cycles(40);
+    expect_true(mdp_macro_log::accesses[8] + mdp_macro_log::accesses[9] == count,
+                "the sweep of T4 stays stopped once T4 is on");
+    epoch = r[R_EPOCH];
+    sweep_around(0, 1'b0, '0, 8, epoch, reads, writes, address);
+    expect_true(reads[2] && address == '0, "a later start sweeps T4 again from word 0");
+
+    // T3 turned off in each cycle around the sweep read and the sweep write of
+    // word 0 of bank 7: the sweep makes the accesses of cycle s + offset + 1
+    // and earlier, none later, and the next start begins again at word 0
+    for (int offset = -2; offset <= 6; offset++) begin
+      int lowered;
+      make_swept_entry(epoch);
+      sweep_around(offset, 1'b1, 7'b000_1000, 7, epoch, reads, writes, address);
+      want = offset >= 1 ? (1 << (offset + 2)) - 1 : 0;
+      expect_true(reads == (SWEEP_READS & want) && writes == (SWEEP_WRITES & want),
+                  $sformatf("T3 off %0d cycles from a sweep start: reads %0b and writes %0b, not %0b and %0b",
+                            offset, reads, writes, SWEEP_READS & want, SWEEP_WRITES & want));
+      count = mdp_macro_log::accesses[6] + mdp_macro_log::accesses[7];
+      turn_off('0);
+      run_cycles(20);
+      expect_true(mdp_macro_log::accesses[6] + mdp_macro_log::accesses[7] == count,
+                  "the sweeps of T3 stay stopped once T3 is on");
+      lowered = offset >= 3 ? 1 : 0;
+      probe(40'h001, r);
+      expect_true(rec_provider(r) == 3 && rec_useful(r, 3) == 3 - lowered,
+                  $sformatf("T3 off %0d cycles from a sweep start: useful counter %0d", offset, 3 - lowered));
+      sweep_around(0, 1'b0, '0, 7, epoch, reads, writes, address);
+      expect_true(reads == SWEEP_READS && writes == SWEEP_WRITES && address == '0,
+                  $sformatf("after T3 off %0d cycles from a sweep start, the next start sweeps from word 0",
+                            offset));
+      probe(40'h001, r);
+      expect_true(rec_useful(r, 3) == 2 - lowered, "the next sweep lowers word 0 of bank 7");
+    end
+
+    // T3 off for the one cycle s + offset + 2: the sweep makes no access from
+    // that cycle on, and stays stopped once T3 is on again
+    for (int offset = 0; offset <= 5; offset++) begin
+      int lowered;
+      make_swept_entry(epoch);
+      sweep_around(offset, 1'b1, 7'b000_1000, 7, epoch, reads, writes, address, 1'b1);
+      want = offset >= 1 ? (1 << (offset + 2)) - 1 : 0;
+      expect_true(reads == (SWEEP_READS & want) && writes == (SWEEP_WRITES & want),
+                  $sformatf("T3 off for cycle s+%0d of a sweep: reads %0b and writes %0b, not %0b and %0b",
+                            offset + 2, reads, writes, SWEEP_READS & want, SWEEP_WRITES & want));
+      count = mdp_macro_log::accesses[6] + mdp_macro_log::accesses[7];
+      run_cycles(20);
+      expect_true(mdp_macro_log::accesses[6] + mdp_macro_log::accesses[7] == count,
+                  "the sweeps of T3 stay stopped after one cycle off");
+      lowered = offset >= 3 ? 1 : 0;
+      probe(40'h001, r);
+      expect_true(rec_provider(r) == 3 && rec_useful(r, 3) == 3 - lowered,
+                  $sformatf("T3 off for cycle s+%0d of a sweep: useful counter %0d", offset + 2, 3 - lowered));
+      sweep_around(0, 1'b0, '0, 7, epoch, reads, writes, address);
+      expect_true(reads == SWEEP_READS && writes == SWEEP_WRITES && address == '0,
+                  $sformatf("after T3 off for cycle s+%0d of a sweep, the next start sweeps from word 0",
+                            offset + 2));
+    end
+
+    // T3 turned on in each cycle around a sweep start: the start of cycle
+    // s + 1 starts the sweep only when T3 is on in that cycle, which takes a
+    // packet of cycle s - 1 or earlier
+    for (int offset = -2; offset <= 2; offset++) begin
+      make_swept_entry(epoch);
+      turn_off(7'b000_1000);
+      sweep_around(offset, 1'b1, '0, 7, epoch, reads, writes, address);
+      want = offset <= -1 ? -1 : 0;
+      expect_true(reads == (SWEEP_READS & want) && writes == (SWEEP_WRITES & want),
+                  $sformatf("T3 on %0d cycles from a sweep start: reads %0b and writes %0b, not %0b and %0b",
+                            offset, reads, writes, SWEEP_READS & want, SWEEP_WRITES & want));
+      if (want == 0) begin
+        count = mdp_macro_log::accesses[6] + mdp_macro_log::accesses[7];
+        run_cycles(20);
+        expect_true(mdp_macro_log::accesses[6] + mdp_macro_log::accesses[7] == count,
+                    $sformatf("T3 on %0d cycles from a sweep start: the sweeps of T3 stay stopped", offset));
+      end
+      probe(40'h001, r);
+      expect_true(rec_useful(r, 3) == (offset <= -1 ? 2 : 3),
+                  $sformatf("T3 on %0d cycles from a sweep start: useful counter %0d", offset, rec_useful(r, 3)));
+    end
+    next_cycle();
+    send_config(0, CFG_AGING, 16'd10);
+
+    // T0 turned on around a violation without a provider: stage 1 decides
+    for (int offset = -2; offset <= 1; offset++) begin
+      turn_off(7'b000_0001);
+      pc = fresh_pc();
+      probe(pc, r);
+      message_around(offset, KIND_VIOLATION, 7'd11, r, '0);
+      run_cycles(6);
+      probe(pc, r);
+      want = offset >= 0 ? 1 : 0;
+      expect_true(rec_provider(r) == want && rec_mask(r) == '1,
+                  $sformatf("T0 on %0d cycles from a violation without a provider: provider T%0d",
+                            offset, want));
+    end
+
+    // TABLE_OFF in each cycle around a violation: T2 as the allocation target,
+    // then T1 as the provider
+    for (int offset = -3; offset <= 3; offset++) begin
+      pc = fresh_pc();
+      make_t1_entry(pc, r);
+      message_around(offset, KIND_VIOLATION, 7'd9, r, 7'b000_0100);
+      run_cycles(8);
+      turn_off('0);
+      probe(pc, r);
+      want = offset < 0 ? 3 : (offset == 0 ? 1 : 2);
+      expect_true(rec_provider(r) == want,
+                  $sformatf("T2 off %0d cycles from a violation: the entry is in T%0d, the record shows T%0d",
+                            offset, want, rec_provider(r)));
+      if (want == 1) begin
+        expect_true(rec_pdist(r) == 5 && rec_pconf(r) == 0, "the provider write to T1 still lands");
+      end else begin
+        expect_true(rec_pdist(r) == 9 && rec_pconf(r) == 1 && rec_alternate(r) == 1
+                    && int'(r[R_ACONF_LSB +: CONF_W]) == 0, "the allocation and the provider write land");
+      end
+      if (want == 2 && held_pc == '0) begin
+        held_pc = pc;
+      end
+
+      pc = fresh_pc();
+      make_t1_entry(pc, r);
+      message_around(offset, KIND_VIOLATION, 7'd9, r, 7'b000_0010);
+      run_cycles(8);
+      turn_off('0);
+      probe(pc, r);
+      want = offset <= 0 ? 1 : 0;
+      expect_true(rec_provider(r) == 2 && rec_pdist(r) == 9 && rec_alternate(r) == 1
+                  && int'(r[R_ACONF_LSB +: CONF_W]) == want,
+                  $sformatf("T1 off %0d cycles from a violation: T1 keeps confidence %0d", offset, want));
+    end
+
+    // TABLE_OFF in each cycle around a lookup, turning a table off and on
+    for (int offset = -3; offset <= 3; offset++) begin
+      int j;
+      j = offset + 3;
+      pc = fresh_pc();
+      lookup_around(offset, pc, 7'(1 << j), issued);
+      for (int n = 0; n < 2; n++) begin
+        expect_true(rec_mask(result_record[n][issued % RING]) == (offset > 0 ? 7'h7f : ~7'(1 << j)),
+                    $sformatf("T%0d turned off %0d cycles from a lookup", j, offset));
+      end
+      lookup_around(offset, pc, '0, issued);
+      for (int n = 0; n < 2; n++) begin
+        expect_true(rec_mask(result_record[n][issued % RING]) == (offset <= 0 ? 7'h7f : ~7'(1 << j)),
+                    $sformatf("T%0d turned on %0d cycles from a lookup", j, offset));
+      end
+      run_cycles(2);
+    end
+
+    // violations queued with T2 as their target when T2 is turned off
+    pc = fresh_pc();
+    make_t1_entry(pc, queued);
+    for (int k = 0; k < 8; k++) begin
+      next_cycle();
+      send_message(0, KIND_VIOLATION, 7'(20 + k), queued);
+      send_message(1, KIND_VIOLATION, 7'(40 + k), queued);
+    end
+    next_cycle();
+    set_table_off(0, 7'b000_0100);
+    expect_true(model.queue_count >= 6, "violations are queued when T2 is turned off");
+    run_cycles(16);
+    probe(pc, r);
+    expect_true(rec_provider(r) == 1 && rec_pdist(r) == 5 && rec_pconf(r) == 0,
+                "queued violations whose target was T2 allocate nowhere else");
+    train_and_settle(KIND_VIOLATION, 7'd60, queued);
+    probe(pc, r);
+    expect_true(rec_provider(r) == 3 && rec_pdist(r) == 60, "a later violation skips T2 for T3");
+    turn_off('0);
+    probe(pc, r);
+    expect_true(rec_provider(r) == 3 && rec_alternate(r) == 2 && rec_adist(r) == 43,
+                "T2 holds the last allocation made before it was turned off");
+
+    // two queued messages on one bank of a table that is off do not leave together
+    turn_off(7'b000_1000);
+    next_cycle();
+    send_message(0, KIND_CONFIRM, 7'd4, made_record(3, 10'h010, 4, 2, r[R_EPOCH]));
+    send_message(1, KIND_CONFIRM, 7'd4, made_record(3, 10'h012, 4, 2, r[R_EPOCH]));
+    start = now;
+    next_cycle();
+    send_message(0, KIND_CONFIRM, 7'd6, made_record(0, 10'h020, 6, 3, r[R_EPOCH]));
+    send_message(1, KIND_CONFIRM, 7'd6, made_record(0, 10'h023, 6, 3, r[R_EPOCH]));
+    count = mdp_macro_log::writes[1];
+    landed = -1;
+    for (int k = 0; k < 8; k++) begin
+      next_cycle();
+      if (landed < 0 && mdp_macro_log::writes[1] != count) begin
+        landed = now - 1 - start;
+      end
+    end
+    expect_true(landed == 5, $sformatf("the fourth message writes in cycle s+%0d, not s+5", landed));
+    turn_off('0);
+
+    // turned on again without a clear, T2 holds what it held
+    probe(held_pc, held);
+    expect_true(rec_provider(held) == 2, "an entry in T2");
+    turn_off(7'b000_0100);
+    train_and_settle(KIND_CONFIRM, 7'(rec_pdist(held)), held);
+    train_and_settle(KIND_VIOLATION, 7'd12, held);
+    probe(held_pc, r);
+    expect_true(rec_provider(r) == 3 && rec_pdist(r) == 12 && rec_alternate(r) == 1,
+                "with T2 off the violation allocates in T3");
+    turn_off('0);
+    probe(held_pc, r);
+    expect_true(rec_provider(r) == 3 && rec_alternate(r) == 2 && rec_adist(r) == rec_pdist(held)
+                && int'(r[R_ACONF_LSB +: CONF_W]) == rec_pconf(held),
+                "T2 turned on again holds its entry unchanged");
+
+    // both lanes in one cycle: lane 1 stands, unused data bits are ignored
+    next_cycle();
+    set_table_off(0, '1);
+    send_config(1, TABLE_OFF_ADDRESS, 16'hff84);
+    run_cycles(3);
+    probe(held_pc, r);
+    expect_true(rec_mask(r) == 7'b111_1011, "lane 1's TABLE_OFF stands for the whole register");
+
+    // turned on together with a CLEAR on the other lane
+    next_cycle();
+    set_table_off(1, '0);
+    send_config(0, CFG_CLEAR, 16'd0);
+    for (int k = 0; k < 4; k++) begin
+      next_cycle();
+      lookup(0, held_pc, issued);
+    end
+    wait_result(issued);
+    expect_true(model.clear_run && result_record[0][issued % RING] == empty_record(r[R_EPOCH] ^ 1'b1),
+                "a lookup during the clear reads no table");
+    wait_clear();
+    run_cycles(2);
+    probe(held_pc, r);
+    expect_true(rec_provider(r) == 0 && rec_mask(r) == '1 && rec_base_word(r) == '0,
+                "T2 turned on with a CLEAR is empty");
+
+    // a CLEAR while T2 is off, and a packet during the clear
+    pc = fresh_pc();
+    make_t1_entry(pc, r);
+    train_and_settle(KIND_VIOLATION, 7'd9, r);
+    turn_off(7'b000_0100);
+    next_cycle();
+    send_config(0, CFG_CLEAR, 16'd0);
+    run_cycles(100);
+    set_table_off(1, 7'b100_0000);
+    run_cycles(10);
+    probe(pc, r);
+    expect_true(rec_mask(r) == '0 && model.clear_run, "lookups miss every table until the clear ends");
+    wait_clear();
+    run_cycles(2);
+    probe(pc, r);
+    expect_true(rec_provider(r) == 0 && rec_mask(r) == 7'b011_1111 && rec_base_word(r) == '0,
+                "the clear covered T2 while it was off and the packet of the clear cycle stands");
+
+    // a reset turns every table on; a packet in cycle R is in force before the clear ends
+    turn_off('1);
+    reset_and_clear();
+    probe(pc, r);
+    expect_true(rec_mask(r) == '1, "a reset turns every table on");
+    pulse_reset(4);
+    set_table_off(0, 7'b000_0010);
+    wait_clear();
+    run_cycles(2);
+    probe(pc, r);
+    expect_true(rec_mask(r) == 7'b111_1101, "TABLE_OFF written in cycle R stands");
+    turn_off('0);
+
+    // each table off alone, then every table, in mid-traffic
+    make_hot_set(24, 1'b0);
+    pattern_branches = 1'b1;
+    pool_missing = 1'b1;
+    pool_reach = 32;
+    pool_age_min = 2;
+    next_cycle();
+    send_config(0, CFG_AGING, 16'd3);
+    set_traffic(80, 90, 20, 5, 2, 60, 0, 0);
+    traffic = 1'b1;
+    run_cycles(300);
+    for (int j = 0; j < NUM_TABLES; j++) begin
+      set_table_off(below(2), 7'(1 << j));
+      run_cycles(120);
+      set_table_off(below(2), '0);
+      run_cycles(30);
+    end
+    count = hits_seen;
+    set_table_off(below(2), '1);
+    run_cycles(150);
+    expect_true(hits_seen - count <= 6, "with every table off only lookups from before the change hit");
+    set_table_off(below(2), '0);
+    run_cycles(100);
+
+    // TABLE_OFF and CLEAR among random traffic
+    set_traffic(70, 80, 20, 5, 2, 60, 3, 1);
+    run_cycles(400);
+    quiet();
+    next_cycle();
+    set_table_off(0, '0);
+    run_cycles(3);
+    read_back();
+
+    // two lookups accepted every cycle and each answered four cycles later,
+    // whatever tables are off
+    for (int k = 0; k < 240; k++) begin
+      next_cycle();
+      lookup(0, random_pc(), issued);
+      lookup(1, random_pc(), issued);
+      if (k % 20 == 0) begin
+        set_table_off(below(2), 7'(random32()));
+      end
+      if (k >= 4) begin
+        for (int n = 0; n < 2; n++) begin
+          expect_true(result_issue[n][(now - 4) % RING] == now - 4 && result_valid[n][(now - 4) % RING],
+                      "every lookup is answered four cycles later with tables off");
+        end
+      end
+    end
+    quiet();
+    $display("tableoff: %0d predictions, %0d hits, %0d tagged providers", predictions_seen,
+             hits_seen, tagged_providers);
+  endtask
+
   task automatic test_random(int seed);
     make_hot_set(32 + below(16), 1'b0);
     pattern_branches = 1'b1;
@@ -1962,13 +2796,20 @@
     pool_reach = 48;
     pool_age_min = 2;
     reset_and_clear();
-    for (int phase = 0; phase < 8; phase++) begin
+
+    // the second half adds TABLE_OFF packets, returns records without a
+    // provider and runs the sweeps more often
+    for (int phase = 0; phase < 16; phase++) begin
+      pool_missing = phase >= 8;
+      if (phase == 8) begin
+        send_config(below(2), CFG_AGING, 16'(2 + below(3)));
+      end
       set_traffic(30 + below(70), 50 + below(50), phase % 2 == 0 ? 0 : below(60), below(20), below(10),
-                  20 + below(70), below(3), phase == 4 ? 1 : 0);
+                  20 + below(70), phase >= 8 ? 1 + below(4) : below(3), phase % 8 == 4 ? 1 : 0);
       pattern_branches = below(4) != 0;
       traffic = 1'b1;
       run_cycles(500);
-      if (seed % 2 == 0 && phase == 5) begin
+      if ((seed % 2 == 0 && phase == 5) || phase == 11) begin
         pulse_reset(4 + below(4));
       end
     end
@@ -2016,6 +2857,8 @@
     junk = 1'b1;
     pattern_branches = 1'b0;
     workload_pairs = 1'b0;
+    pool_missing = 1'b0;
+    table_off_sent = '0;
     pool_age_min = 2;
     pool_reach = 32;
     set_traffic(0, 0, 0, 0, 0, 0, 0, 0);
@@ -2027,6 +2870,7 @@
         result_hit[n][k] = 1'b0;
         result_distance[n][k] = '0;
         result_record[n][k] = '0;
+        table_off_after[k] = '0;
         issued_valid[n][k] = 1'b0;
         issued_pc[n][k] = '0;
       end
@@ -2092,6 +2936,7 @@
       "mbist": test_mbist();
       "aging": test_aging();
       "testmode": test_testmode();
+      "tableoff": test_tableoff();
       "random": test_random(seed);
       default: fail({"unknown test ", test});
     endcase
