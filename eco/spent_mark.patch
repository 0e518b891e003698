diff -ruN a/model/fcj_ref_model.sv b/model/fcj_ref_model.sv
--- a/model/fcj_ref_model.sv
+++ b/model/fcj_ref_model.sv
@@ -238,10 +238,12 @@
   endfunction
 
   // Jam counts left. A limited rule counts its verdicts in compare order over both
-  // directions, so a bench of both gives their two models one set.
+  // directions, so a bench of both gives their two models one set. A verdict that
+  // takes a count of 1 gives the spent mark in the four-rule build.
   class fcj_jam_counts;
     int left[MAX_RULES];
     longint used[MAX_RULES];
+    longint marks[MAX_RULES];
     longint passed_on[MAX_RULES];
     longint passed_clean[MAX_RULES];
 
@@ -253,6 +255,7 @@
       for (int r = 0; r < MAX_RULES; r++) begin
         left[r] = 0;
         used[r] = 0;
+        marks[r] = 0;
         passed_on[r] = 0;
         passed_clean[r] = 0;
       end
@@ -288,6 +291,7 @@
     bit [2:0] action;
     bit [3:0] count;
     bit used_count;
+    bit took_last;
     longint crc_blk;
     int crc_pos;
     longint latest_blk;
@@ -311,6 +315,11 @@
     bit [7:0] trig = 0;
     fcj_jam_counts counts;
 
+    // the last frame of this direction that used a count
+    int last_used_rule = -1;
+    longint last_used_blk = -1;
+    longint uses = 0;
+
     // counters as the lane should show them; unc holds what may or may not be counted
     longint cnt[NUM_COUNTERS];
     longint unc[NUM_COUNTERS];
@@ -446,6 +455,13 @@
         if (f.rule < 0) counts.passed_clean[first]++;
       end
       if (f.rule >= 0 && rules[f.rule].limit) begin
+        if (counts.left[f.rule] == 1 && num_rules == 4) begin
+          counts.marks[f.rule]++;
+          f.took_last = 1;
+        end
+        last_used_rule = f.rule;
+        last_used_blk = f.decide_blk;
+        uses++;
         counts.left[f.rule]--;
         counts.used[f.rule]++;
         f.used_count = 1;
@@ -719,6 +735,10 @@
             counts.used[f.rule]--;
             f.used_count = 0;
           end
+          if (f.took_last) begin
+            counts.marks[f.rule]--;
+            f.took_last = 0;
+          end
           f.decided = 0;
           f.rule = -1;
         end
diff -ruN a/rtl/fcj_jam_match.sv b/rtl/fcj_jam_match.sv
--- a/rtl/fcj_jam_match.sv
+++ b/rtl/fcj_jam_match.sv
@@ -45,7 +45,8 @@
 
   output logic         hit_valid,
   output logic         hit_dir,
-  output logic [3:0]   hit_rule
+  output logic [3:0]   hit_rule,
+  output logic [JAM_RULES-1:0] hit_last
 );
 
   // Rule registers, held in g_rule
@@ -178,6 +179,14 @@
     end
   end
 
+  // Spent mark: the lowering that takes a count of 1 to 0, unless an ACTION
+  // write loads in the same cycle. The trigger bus takes it with the live hit.
+  always_comb begin
+    for (int r = 0; r < JAM_RULES; r++) begin
+      hit_last[r] = rule_lower[r] && (rule_jam_count[r] == 8'd1) && !(write_q && action_select[r]);
+    end
+  end
+
   // Rules, each with one gate for its values and one for its masks and action
   for (genvar r = 0; r < JAM_RULES; r++) begin : g_rule
 
diff -ruN a/rtl/fcj_lane.sv b/rtl/fcj_lane.sv
--- a/rtl/fcj_lane.sv
+++ b/rtl/fcj_lane.sv
@@ -119,6 +119,7 @@
   logic              hit_valid;
   logic              hit_dir;
   logic [3:0]        hit_rule;
+  logic [JAM_RULES-1:0] hit_last;
 
   // Statistics and trigger
   logic [12:0][9:0]  stat_inc_a;
@@ -128,6 +129,7 @@
   logic              vrd_a_live;
   logic              vrd_b_live;
   logic              hit_live;
+  logic [3:0]        mark_live;
   logic [12:0][9:0]  stat_inc_a_live;
   logic [12:0][9:0]  stat_inc_b_live;
   logic [7:0]        trig_in_q;
@@ -151,6 +153,13 @@
   assign vrd_b_live = vrd_b_valid && region_live[2];
   assign hit_live = hit_valid && region_live[2];
 
+  // Spent marks on lines 4 to 7, which only the four-rule build leaves free
+  if (JAM_RULES == 4) begin : g_mark
+    assign mark_live = region_live[2] ? hit_last : 4'd0;
+  end else begin : g_no_mark
+    assign mark_live = 4'd0;
+  end
+
   // Direction A, port A to port B
   fcj_dir u_dir_a (
     .core_clk           (dir_a_clk),
@@ -267,7 +276,8 @@
     .vrd_b_count  (vrd_b_count),
     .hit_valid    (hit_valid),
     .hit_dir      (hit_dir),
-    .hit_rule     (hit_rule)
+    .hit_rule     (hit_rule),
+    .hit_last     (hit_last)
   );
 
   fcj_stats #(
@@ -367,6 +377,7 @@
     .trig_in_q  (trig_in_q),
     .hit_valid  (hit_live),
     .hit_line   (hit_rule[2:0]),
+    .mark       (mark_live),
     .trig_sw    (trig_sw)
   );
 
diff -ruN a/rtl/fcj_trigger.sv b/rtl/fcj_trigger.sv
--- a/rtl/fcj_trigger.sv
+++ b/rtl/fcj_trigger.sv
@@ -9,6 +9,7 @@
 
   input  logic       hit_valid,
   input  logic [2:0] hit_line,
+  input  logic [3:0] mark,
   input  logic [7:0] trig_sw
 );
 
@@ -27,7 +28,7 @@
       trig_out <= 8'd0;
     end else begin
       trig_in_q <= trig_in;
-      trig_out <= rule_pulse | trig_sw;
+      trig_out <= rule_pulse | trig_sw | {mark, 4'd0};
     end
   end
 
diff -ruN a/tb/fcj_lane_tb.sv b/tb/fcj_lane_tb.sv
--- a/tb/fcj_lane_tb.sv
+++ b/tb/fcj_lane_tb.sv
@@ -224,9 +224,24 @@
   int trig_count[8] = '{default: 0};
   bit trig_counting = 0;
 
+  // Cycles of the limited rule's line, its mark line and a TRIG_SW witness line
+  bit mark_watch = 0;
+  int mark_rule = 0;
+  int witness_line = 5;
+  longint core_cycles = 0;
+  longint rule_line_at[$];
+  longint mark_line_at[$];
+  longint witness_at[$];
+
   always @(negedge core_clk) begin
+    core_cycles++;
     if (trig_counting)
       for (int i = 0; i < 8; i++) if (trig_out[i] === 1'b1) trig_count[i]++;
+    if (mark_watch) begin
+      if (trig_out[mark_rule] === 1'b1) rule_line_at.push_back(core_cycles);
+      if (trig_out[4 + mark_rule] === 1'b1) mark_line_at.push_back(core_cycles);
+      if (trig_out[witness_line] === 1'b1) witness_at.push_back(core_cycles);
+    end
     if (tx_checks && !tx_in_reset && core_rst_n === 1'b1 && $isunknown(trig_out))
       tb_fail("trig_out unknown");
   end
@@ -238,6 +253,7 @@
   bit [15:0] port_addr;
   bit [31:0] port_wdata;
   bit [31:0] port_rdata;
+  longint port_req_cycle;
   event port_go;
   event port_done;
 
@@ -250,6 +266,7 @@
       reg_write = port_write;
       reg_wdata = port_wdata;
       reg_req = 1;
+      port_req_cycle = core_cycles;
       n = 0;
       do begin
         @(negedge cfg_clk);
@@ -1128,15 +1145,65 @@
     end
   endtask
 
+  // Spent mark of the limited rule, from the arming on
+  task automatic mark_window(bit open);
+    if (open) begin
+      rule_line_at.delete();
+      mark_line_at.delete();
+      witness_at.delete();
+    end
+    mark_watch = open;
+  endtask
+
+  function automatic string cycles_str(longint at[$]);
+    string text = "";
+    foreach (at[i]) if (i < 8) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", at[i])};
+    if (at.size() > 8) text = {text, $sformatf(" and %0d more", at.size() - 8)};
+    return (at.size() == 0) ? "none" : text;
+  endfunction
+
+  function automatic bit same_cycles(longint a[$], longint b[$]);
+    if (a.size() != b.size()) return 0;
+    foreach (a[i]) if (a[i] != b[i]) return 0;
+    return 1;
+  endfunction
+
+  // Line 4+i must be high in exactly the cycles of the TRIG_SW pulses, which the
+  // witness line shows, and, with a mark due, in the cycle of the arming's last
+  // pulse on line i. Returns how many TRIG_SW pulses merged with the mark.
+  function automatic int mark_check(string what, longint marks);
+    longint want[$];
+    int merged = 0;
+    want = witness_at;
+    if (marks > 1)
+      tb_fail($sformatf("%s: %0d marks predicted for one arming", what, marks));
+    if (marks > 0) begin
+      if (rule_line_at.size() == 0)
+        tb_fail($sformatf("%s: a mark is due but trig_out[%0d] never pulsed", what, mark_rule));
+      else begin
+        foreach (witness_at[i]) if (witness_at[i] == rule_line_at[$]) merged = 1;
+        if (!merged) want.push_back(rule_line_at[$]);
+      end
+    end
+    want.sort();
+    if (!same_cycles(want, mark_line_at))
+      tb_fail($sformatf("%s: trig_out[%0d] high in cycles %s, expected %s (trig_out[%0d] in %s, TRIG_SW in %s)",
+                        what, 4 + mark_rule, cycles_str(mark_line_at), cycles_str(want), mark_rule,
+                        cycles_str(rule_line_at), cycles_str(witness_at)));
+    return merged;
+  endfunction
+
   // One arming of the limited rule with traffic for span_ns. Returns the verdicts
   // of the rule in each direction.
   task automatic jam_limit_round(bit [31:0] armed, real span_ns, output longint verdicts[2]);
     longint hits0[2], hits1[2], model0[2];
-    longint crc0, passed0, clean0;
+    longint crc0, passed0, clean0, marks0;
     real span_end;
     bit [31:0] left;
     int expected;
     read_hits(LIMIT_RULE, hits0);
+    marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
+    mark_window(1);
     crc0 = dirs[0].crc_inverted + dirs[1].crc_inverted;
     passed0 = dirs[0].model.counts.passed_on[LIMIT_RULE];
     clean0 = dirs[0].model.counts.passed_clean[LIMIT_RULE];
@@ -1182,6 +1249,17 @@
     end else if (verdicts[0] + verdicts[1] == 0)
       tb_fail($sformatf("jam limit: rule %0d without its limit gave no verdict", LIMIT_RULE));
 
+    // One mark when an arming of 1 or more runs out, and the model agrees
+    if (rule_line_at.size() != verdicts[0] + verdicts[1])
+      tb_fail($sformatf("jam limit: trig_out[%0d] pulsed %0d times for %0d verdicts", LIMIT_RULE,
+                        rule_line_at.size(), verdicts[0] + verdicts[1]));
+    expected = (jam_rules == 4 && armed[11] && armed[23:16] != 0) ? 1 : 0;
+    if (dirs[0].model.counts.marks[LIMIT_RULE] - marks0 != expected)
+      tb_fail($sformatf("jam limit: the model gives %0d marks for ACTION %08h, %0d expected",
+                        dirs[0].model.counts.marks[LIMIT_RULE] - marks0, armed, expected));
+    void'(mark_check($sformatf("jam limit, ACTION %08h", armed), dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
+    mark_window(0);
+
     // Corrupted CRC words at the pins, one a verdict
     if (dirs[0].crc_inverted + dirs[1].crc_inverted - crc0 != verdicts[0] + verdicts[1])
       tb_fail($sformatf("jam limit: %0d CRC words inverted for %0d verdicts",
@@ -1199,7 +1277,7 @@
     longint verdicts[2];
     longint total[2] = '{0, 0};
     longint trig0;
-    run_limit_ns += 30000.0;
+    run_limit_ns += 500000.0;
 
     // One set of counts for both directions, a short delay alike in both
     dirs[1].model.counts = dirs[0].model.counts;
@@ -1248,6 +1326,15 @@
     if (total[0] == 0 || total[1] == 0)
       tb_fail($sformatf("jam limit: verdicts in one direction only (A %0d, B %0d)", total[0], total[1]));
 
+    // Counts of 1 and 2, and an arming of 0 that gives nothing
+    for (int k = 0; k < 3; k++) begin
+      limited.jam_count = (k == 2) ? 0 : k + 1;
+      jam_limit_round(rule_action_word(limited), 1000.0, verdicts);
+      for (int d = 0; d < 2; d++) total[d] += verdicts[d];
+    end
+    jam_limit_stop(limited, verdicts);
+    for (int d = 0; d < 2; d++) total[d] += verdicts[d];
+
     // LIMIT at 0 with a count: every header hits and the count stays
     limited.limit = 0;
     limited.jam_count = 5;
@@ -1262,6 +1349,346 @@
                         trig_count[LIMIT_RULE] - trig0, total[0] + total[1]));
     check_stats(0);
     check_stats(1);
+
+    jam_limit_cut(limited);
+    jam_limit_late(limited);
+    jam_mark_sweeps(limited);
+  endtask
+
+  // A stop by a count of 0 with LIMIT set, written between verdicts, leaves no mark
+  task automatic jam_limit_stop(rule_t limited, output longint verdicts[2]);
+    longint hits0[2], hits1[2], hits2[2], marks0;
+    bit [31:0] stop;
+    limited.jam_count = 40;
+    read_hits(LIMIT_RULE, hits0);
+    marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
+    mark_window(1);
+    arm_action(LIMIT_RULE, rule_action_word(limited));
+    #100;
+    hold_limited(0);
+    #300;
+    hold_limited(1);
+    read_hits(LIMIT_RULE, hits1);
+    limited.jam_count = 0;
+    stop = rule_action_word(limited);
+    arm_action(LIMIT_RULE, stop);
+    #100;
+    hold_limited(0);
+    #600;
+    hold_limited(1);
+    reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), stop);
+    read_hits(LIMIT_RULE, hits2);
+    for (int d = 0; d < 2; d++) verdicts[d] = hits2[d] - hits0[d];
+    if (hits1[0] + hits1[1] == hits0[0] + hits0[1] || hits2[0] + hits2[1] != hits1[0] + hits1[1])
+      tb_fail($sformatf("jam limit stop: %0d verdicts before the stop, %0d after", hits1[0] + hits1[1] - hits0[0] - hits0[1],
+                        hits2[0] + hits2[1] - hits1[0] - hits1[1]));
+    if (dirs[0].model.counts.marks[LIMIT_RULE] != marks0)
+      tb_fail("jam limit stop: the model gives a mark");
+    void'(mark_check("jam limit stop", 0));
+    mark_window(0);
+    tb_note($sformatf("jam limit stop: %0d verdicts before the stop, none after", verdicts[0] + verdicts[1]));
+  endtask
+
+  int cut_dir = -1;
+
+  task automatic cut_watch(int d, longint uses0);
+    while (cut_dir < 0) begin
+      @(negedge rx_clk[d]);
+      #0.05;
+      if (cut_dir < 0 && dirs[d].model.uses != uses0 &&
+          dirs[d].last_pair_end - dirs[d].delay - 2 >= dirs[d].model.last_used_blk) begin
+        cut_dir = d;
+        rx_hold[d] = 1;
+        dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
+        dirs[d].event_link_down();
+        dirs[d].event_flush(0, 0, $realtime + 600.0);
+        dirs[d].abort_stream();
+        dirs[d].quiet = 1;
+        dirs[d].cw_window = 1;
+      end
+    end
+  endtask
+
+  // Flushed after the verdict. The rule is armed with 1, and the direction that
+  // takes it drops valid in the pair that lets the header's last block leave the
+  // buffer. The link goes down, and the flush drops the rest of the frame at a
+  // place the model knows.
+  task automatic jam_limit_cut(rule_t limited);
+    longint hits0[2], hits1[2], marks0, uses0[2];
+    int cut = -1;
+    real give_up;
+    limited.limit = 1;
+    limited.jam_count = 1;
+    read_hits(LIMIT_RULE, hits0);
+    marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
+    for (int d = 0; d < 2; d++) uses0[d] = dirs[d].model.uses;
+    for (int d = 0; d < 2; d++) begin
+      dirs[d].spaced_rule = LIMIT_RULE;
+      dirs[d].spaced_hold = 1;
+      start_traffic(d);
+    end
+    #500;
+    mark_window(1);
+    arm_action(LIMIT_RULE, rule_action_word(limited));
+    #100;
+
+    // One watcher per direction, each forked with its own constant. A loop copy
+    // declared in the fork is shared by both processes in the simulator once it
+    // indexes the clock edge, so both would watch direction B.
+    cut_dir = -1;
+    fork
+      cut_watch(0, uses0[0]);
+      cut_watch(1, uses0[1]);
+    join_none
+    hold_limited(0);
+    give_up = $realtime + 3000.0;
+    while (cut_dir < 0 && $realtime < give_up) #5;
+    if (cut_dir < 0) begin
+      cut_dir = 2;
+      tb_fail("jam limit cut: the armed rule gave no verdict");
+    end
+    cut = cut_dir;
+    #20;
+    hold_limited(1);
+    #1200;
+    if (cut < 2) begin
+      rx_hold[cut] = 0;
+      #300;
+      dirs[cut].cw_window = 0;
+      dirs[cut].quiet = 0;
+    end
+    limited.jam_count = 0;
+    reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), rule_action_word(limited));
+    read_hits(LIMIT_RULE, hits1);
+    if (hits1[0] + hits1[1] - hits0[0] - hits0[1] != 1)
+      tb_fail($sformatf("jam limit cut: %0d verdicts counted for a count of 1", hits1[0] + hits1[1] - hits0[0] - hits0[1]));
+    else if (cut < 2 && hits1[cut] == hits0[cut])
+      tb_fail($sformatf("jam limit cut: direction %s was flushed, the verdict counted in the other", dirs[cut].name));
+    if (dirs[0].model.read_action(LIMIT_RULE) != rule_action_word(limited) ||
+        dirs[0].model.counts.marks[LIMIT_RULE] - marks0 != 1)
+      tb_fail($sformatf("jam limit cut: the model leaves ACTION %08h and gives %0d marks", dirs[0].model.read_action(LIMIT_RULE),
+                        dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
+    void'(mark_check("jam limit cut", dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
+    mark_window(0);
+    if (cut < 2) tb_note($sformatf("jam limit cut: direction %s flushed behind the verdict", dirs[cut].name));
+  endtask
+
+  // Late verdicts. At D = 0 direction A drops valid inside each header made to
+  // hit the limited rule, so the header can leave the buffer after its SOF has
+  // left the line. The rule is armed with 1 for direction A, and the hold comes
+  // back as soon as the model has used the count, so that frame is the only one
+  // with a gap. Armings go on until one has its verdict counted late.
+  task automatic jam_limit_late(rule_t limited);
+    longint hits0[2], hits1[2], marks0, late0, late1, uses0;
+    real give_up;
+    int late_armings = 0;
+    int round_count = 0;
+    for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
+    fork
+      set_delay(0, 0);
+      set_delay(1, 0);
+    join
+    write_rule(2, '0);
+    write_rule(LIMIT_NEXT, '0);
+    limited.dir_b = 0;
+    limited.limit = 1;
+    limited.jam_count = 0;
+    arm_action(LIMIT_RULE, rule_action_word(limited));
+    dirs[0].late_on_hit = 1;
+    dirs[0].late_gap_min = 4;
+    dirs[0].late_gap_max = 20;
+    dirs[0].uf_unknown = 1;
+    for (int d = 0; d < 2; d++) start_traffic(d);
+    #500;
+    for (int round = 0; round < 16 && late_armings == 0; round++) begin
+      round_count = round + 1;
+      read_hits(LIMIT_RULE, hits0);
+      read_counter(0, CNT_LATE, late0);
+      marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
+      mark_window(1);
+      limited.jam_count = 1;
+      arm_action(LIMIT_RULE, rule_action_word(limited));
+      #100;
+      uses0 = dirs[0].model.uses;
+      hold_limited(0);
+      give_up = $realtime + 2000.0;
+      while (dirs[0].model.uses == uses0 && $realtime < give_up) #1;
+      hold_limited(1);
+      #300;
+      limited.jam_count = 0;
+      reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), rule_action_word(limited));
+      read_hits(LIMIT_RULE, hits1);
+      read_counter(0, CNT_LATE, late1);
+      if (hits1[0] - hits0[0] != 1 || hits1[1] != hits0[1])
+        tb_fail($sformatf("jam limit late: %0d verdicts in A and %0d in B for a count of 1 in A", hits1[0] - hits0[0],
+                          hits1[1] - hits0[1]));
+      if (dirs[0].model.counts.marks[LIMIT_RULE] - marks0 != 1)
+        tb_fail($sformatf("jam limit late: the model gives %0d marks", dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
+      void'(mark_check("jam limit late", dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
+      mark_window(0);
+      if (late1 - late0 > 1)
+        tb_fail($sformatf("jam limit late: %0d late verdicts for one frame with a gap", late1 - late0));
+      if (late1 != late0) late_armings++;
+    end
+    if (late_armings == 0) tb_fail("jam limit late: no arming had its verdict late");
+    else tb_note($sformatf("jam limit late: the last count went to a late verdict in arming %0d", round_count));
+    dirs[0].late_on_hit = 0;
+    settle();
+    check_stats(0);
+    check_stats(1);
+  endtask
+
+  // ACTION, GATE_CTRL and TRIG_SW writes swept over the last verdict of armings
+  // of 1. With action 7 on the limited rule and no other rule enabled the stream
+  // does not depend on where a write lands, so the counters are cleared after.
+  localparam int SWEEP_STEPS = 40;
+  localparam real SWEEP_STEP_NS = 3.0;
+  localparam real SWEEP_RELEASE_NS = 200.0;
+
+  task automatic jam_mark_sweeps(rule_t limited);
+    string kinds[3] = '{"ACTION", "GATE_CTRL", "TRIG_SW"};
+    bit [31:0] armed, disarmed, left;
+    longint hits0[2], hits1[2], verdicts, marks, cw_mark[2];
+    longint issue, lag_lo[3], lag_hi[3];
+    longint land_lo = 1 << 30, land_hi = -(1 << 30);
+    int outcome[4];
+    int merged;
+    string what;
+    write_rule(2, '0);
+    write_rule(LIMIT_NEXT, '0);
+    limited.action = 7;
+    limited.dir_b = 1;
+    limited.limit = 1;
+    limited.jam_count = 1;
+    armed = rule_action_word(limited);
+    limited.enable = 0;
+    limited.jam_count = 3;
+    disarmed = rule_action_word(limited);
+    limited.jam_count = 0;
+    arm_action(LIMIT_RULE, rule_action_word(limited));
+    for (int d = 0; d < 2; d++) begin
+      dirs[d].spaced_rule = LIMIT_RULE;
+      dirs[d].spaced_hold = 1;
+      start_traffic(d);
+    end
+    #500;
+
+    for (int kind = 0; kind < 3; kind++) begin
+      outcome = '{default: 0};
+      merged = 0;
+      lag_lo[kind] = 1 << 30;
+      lag_hi[kind] = -(1 << 30);
+      for (int step = 0; step < SWEEP_STEPS; step++) begin
+        real t0;
+        what = $sformatf("%s sweep, step %0d", kinds[kind], step);
+        read_hits(LIMIT_RULE, hits0);
+        mark_window(1);
+        arm_action(LIMIT_RULE, armed);
+        #100;
+        t0 = $realtime;
+        fork
+          begin
+            wait_until(t0 + SWEEP_RELEASE_NS);
+            hold_limited(0);
+          end
+          begin
+            wait_until(t0 + SWEEP_RELEASE_NS - 40.0 + SWEEP_STEP_NS * step);
+            case (kind)
+              0: begin
+                arm_action(LIMIT_RULE, disarmed);
+                issue = port_req_cycle;
+              end
+              1: begin
+                reg_wr(R_GATE_CTRL, 32'h20);
+                issue = port_req_cycle;
+                #100;
+                reg_wr(R_GATE_CTRL, 32'h0);
+              end
+              default: begin
+                reg_wr(R_TRIG_SW, 32'h30);
+                issue = port_req_cycle;
+              end
+            endcase
+          end
+        join
+        #400;
+        hold_limited(1);
+        if (kind == 2 && witness_at.size() > 0) begin
+          if (witness_at[0] - issue < land_lo) land_lo = witness_at[0] - issue;
+          if (witness_at[0] - issue > land_hi) land_hi = witness_at[0] - issue;
+        end
+        reg_rd(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), left);
+        read_hits(LIMIT_RULE, hits1);
+        mark_window(0);
+        verdicts = hits1[0] + hits1[1] - hits0[0] - hits0[1];
+        marks = mark_line_at.size() - witness_at.size();
+        if (rule_line_at.size() != verdicts)
+          tb_fail($sformatf("%s: trig_out[%0d] pulsed %0d times for %0d verdicts", what, mark_rule,
+                            rule_line_at.size(), verdicts));
+        if (rule_line_at.size() > 0) begin
+          if (rule_line_at[0] - issue < lag_lo[kind]) lag_lo[kind] = rule_line_at[0] - issue;
+          if (rule_line_at[0] - issue > lag_hi[kind]) lag_hi[kind] = rule_line_at[0] - issue;
+        end
+        if (kind == 0) begin
+          // Disabled with a count of 3: no verdict, the old rule judged (count as
+          // written), the new count lowered, or the mark before the write
+          bit [31:0] lowered = disarmed;
+          lowered[23:16] = 2;
+          // A header in its first compare cycle at the write can meet the old
+          // enable and the new count, after the mark too
+          if (verdicts == 0 && marks == 0 && left == disarmed) outcome[0]++;
+          else if (verdicts == 1 && marks == 0 && left == disarmed) outcome[1]++;
+          else if (verdicts == 1 && marks == 0 && left == lowered) outcome[2]++;
+          else if (verdicts == 1 && marks == 1 && left == disarmed) outcome[3]++;
+          else if (verdicts == 2 && marks == 1 && left == lowered) outcome[3]++;
+          else
+            tb_fail($sformatf("%s: %0d verdicts, %0d marks and ACTION %08h after the write of %08h", what, verdicts,
+                              marks, left, disarmed));
+          if (verdicts == 2 && marks == 1) begin
+            if (mark_line_at[0] != rule_line_at[0])
+              tb_fail($sformatf("%s: trig_out[%0d] high in cycle %0d, the arming's last count was taken in %0d", what,
+                                4 + mark_rule, mark_line_at[0], rule_line_at[0]));
+          end else if (marks <= 1)
+            void'(mark_check(what, marks));
+        end else begin
+          limited.enable = 1;
+          limited.jam_count = 0;
+          if (verdicts != 1 || left != rule_action_word(limited))
+            tb_fail($sformatf("%s: %0d verdicts and ACTION %08h for an arming of 1", what, verdicts, left));
+          merged += mark_check(what, 1);
+        end
+      end
+      if (kind == 0)
+        tb_note($sformatf("spent mark, ACTION sweep: %0d armings without a verdict, %0d judged on the old rule, %0d lowered from the new count, %0d marked",
+                          outcome[0], outcome[1], outcome[2], outcome[3]));
+      else
+        tb_note($sformatf("spent mark, %s sweep: %0d armings, first verdict %0d to %0d cycles after the request%s",
+                          kinds[kind], SWEEP_STEPS, lag_lo[kind], lag_hi[kind],
+                          (kind == 2) ? $sformatf(", TRIG_SW pulse %0d to %0d cycles after it, %0d merged with the mark",
+                                                  land_lo, land_hi, merged) : ""));
+    end
+
+    // Counters from a clean start
+    limited.enable = 0;
+    limited.jam_count = 0;
+    arm_action(LIMIT_RULE, rule_action_word(limited));
+    for (int d = 0; d < 2; d++) dirs[d].spaced_rule = -1;
+    settle();
+    for (int d = 0; d < 2; d++) begin
+      dirs[d].cw_window = 1;
+      cw_mark[d] = dirs[d].cw_sent + dirs[d].cw_unc;
+    end
+    reg_wr(R_STATS_CTRL, 1);
+    for (int d = 0; d < 2; d++) begin
+      longint during = dirs[d].cw_sent + dirs[d].cw_unc - cw_mark[d];
+      dirs[d].clear_counts();
+      dirs[d].cw_unc = during;
+    end
+    #100;
+    for (int d = 0; d < 2; d++) dirs[d].cw_window = 0;
+    #500;
+    check_stats(0);
+    check_stats(1);
   endtask
 
   // Link loss and return
diff -ruN a/tb/fcj_tb_pkg.sv b/tb/fcj_tb_pkg.sv
--- a/tb/fcj_tb_pkg.sv
+++ b/tb/fcj_tb_pkg.sv
@@ -111,6 +111,7 @@
     int late_gap_max = 1;
     int late_every = 1;
     int late_made = 0;
+    bit late_on_hit = 0;
     int crc_gap_frames = 0;
     int crc_gap_made = 0;
     int crc_gap_max = 4;
@@ -338,6 +339,8 @@
       bit gapped;
       int gap_word;
       int gap;
+      int sof_at;
+      longint slot_before = last_slot;
       unc = late_frames > late_made && (frames_made % late_every) == 0;
       gapped = 0;
       if (!unc && crc_gap_made < crc_gap_frames) gapped = chance(300);
@@ -350,10 +353,12 @@
         gap_word = urange(1, 4);
         gap = urange(late_gap_min, late_gap_max);
         late_made++;
-      end
+      end else if (late_on_hit)
+        push_fill(2);
       frames_made++;
       push_word(pick_sof(), 0, unc);
       wq[$].crc_gap = gapped;
+      sof_at = wq.size() - 1;
       if (!unc && !gapped && !min_frames && since_short >= short_space && chance(p_short)) begin
         since_short = 0;
         repeat (urange(0, 5)) push_word({1'b0, 32'($urandom)});
@@ -362,6 +367,14 @@
       end
       since_short++;
       h = make_header();
+      // With late_on_hit only the headers made to hit the spaced rule get a gap
+      if (late_on_hit && !unc && !gapped && last_slot != slot_before) begin
+        unc = 1;
+        wq[sof_at].uncertain = 1;
+        gap_word = urange(1, 4);
+        gap = urange(late_gap_min, late_gap_max);
+        late_made++;
+      end
       // R_RDYs that an insert rule will put into the next gaps' fill blocks
       if (keep_deletable) begin
         int v = model.verdict(h);
diff -ruN a/tb/unit/tb_fcj_jam_match.sv b/tb/unit/tb_fcj_jam_match.sv
--- a/tb/unit/tb_fcj_jam_match.sv
+++ b/tb/unit/tb_fcj_jam_match.sv
@@ -1,4 +1,4 @@
-// Unit test of fcj_jam_match: rule registers, priority, masks, qualifier, round robin, jam limit
+// Unit test of fcj_jam_match: rule registers, priority, masks, qualifier, round robin, jam limit, spent mark
 `timescale 1ps / 1fs
 module tb_fcj_jam_match #(
   parameter int JAM_RULES = 8
@@ -36,15 +36,28 @@
   logic         hit_valid;
   logic         hit_dir;
   logic [3:0]   hit_rule;
+  logic [JAM_RULES-1:0] hit_last;
+
+  // The regional gate of the lane, stood in for by stopping the matcher's clock.
+  // clock_run changes only while core_clk is low, and live tells whether the
+  // last edge clocked the matcher, as the lane's region_live does.
+  logic match_clk;
+  bit   clock_run = 1'b1;
+  bit   live = 1'b1;
+
+  assign match_clk = core_clk && clock_run;
 
   fcj_jam_match #(
     .JAM_RULES (JAM_RULES)
   ) dut (
+    .core_clk (match_clk),
     .*
   );
 
   always #500 core_clk = !core_clk;
 
+  always @(posedge core_clk) live <= clock_run;
+
   // Reference copy of the rules, with the jam counts left
   localparam logic [31:0] ACTION_BITS = 32'h00FF_FFF7;
 
@@ -123,9 +136,11 @@
   int passed_on = 0;
   int passed_behind = 0;
   int spent_at [JAM_RULES];
+  logic [JAM_RULES-1:0] judged_mark;
 
   function automatic logic [11:0] judge(input logic [191:0] header, input bit dir_b, input logic [7:0] trig);
     bit skipped = 0;
+    judged_mark = '0;
     for (int r = 0; r < JAM_RULES; r++) begin
       logic [31:0] a;
       a = rule_action[r];
@@ -141,7 +156,10 @@
         if (a[11]) begin
           limited_hits++;
           rule_left[r]--;
-          if (rule_left[r] == 0) spent_at[r] = cycle;
+          if (rule_left[r] == 0) begin
+            spent_at[r] = cycle;
+            judged_mark[r] = 1'b1;
+          end
         end
         return {1'b1, 4'(r), a[2:0], a[7:4]};
       end
@@ -162,6 +180,7 @@
     bit dir_b;
     logic [3:0] tag;
     logic [11:0] verdict;
+    logic [JAM_RULES-1:0] mark;
   } seen_t;
 
   pending_t pending_a [$];
@@ -189,17 +208,25 @@
     pending_b.push_back('{tag, header, trig_in_q});
   endfunction
 
-  always @(negedge core_clk) begin
+  int marks = 0;
+
+  // Outputs are taken only in cycles after an edge that clocked the matcher
+  always @(negedge core_clk) if (live) begin
+    logic [JAM_RULES-1:0] want_mark;
+    want_mark = '0;
+    if (hit_last != '0) marks++;
+    check(hit_valid || hit_last == '0, $sformatf("hit_last %b without a hit", hit_last));
     if (vrd_a_valid) begin
       pending_t p;
       if (directed) begin
-        seen.push_back('{cycle, 1'b0, vrd_a_tag, {vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count}});
+        seen.push_back('{cycle, 1'b0, vrd_a_tag, {vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count}, hit_last});
       end else if (pending_a.size() == 0) begin
         check(1'b0, "unexpected verdict A");
       end else begin
         logic [15:0] e;
         p = pending_a.pop_front();
         e = {p.tag, judge(p.header, 1'b0, p.trig)};
+        want_mark |= judged_mark;
         check({vrd_a_tag, vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count} == e, $sformatf("verdict A %h expected %h", {vrd_a_tag, vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count}, e));
       end
       verdicts++;
@@ -207,17 +234,19 @@
     if (vrd_b_valid) begin
       pending_t p;
       if (directed) begin
-        seen.push_back('{cycle, 1'b1, vrd_b_tag, {vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count}});
+        seen.push_back('{cycle, 1'b1, vrd_b_tag, {vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count}, hit_last});
       end else if (pending_b.size() == 0) begin
         check(1'b0, "unexpected verdict B");
       end else begin
         logic [15:0] e;
         p = pending_b.pop_front();
         e = {p.tag, judge(p.header, 1'b1, p.trig)};
+        want_mark |= judged_mark;
         check({vrd_b_tag, vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count} == e, $sformatf("verdict B %h expected %h", {vrd_b_tag, vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count}, e));
       end
       verdicts++;
     end
+    if (!directed) check(hit_last == want_mark, $sformatf("hit_last %b, %b expected", hit_last, want_mark));
     check(!(vrd_a_valid && vrd_b_valid), "one verdict per cycle");
     check(hit_valid == ((vrd_a_valid && vrd_a_hit) || (vrd_b_valid && vrd_b_hit)), "hit_valid with the verdict");
     if (hit_valid) begin
@@ -313,7 +342,8 @@
 
   // The verdict of a header from the log, in cycle at
   task automatic expect_verdict(input bit dir_b, input logic [3:0] tag, input logic [11:0] verdict, input int at,
-                                input string what);
+                                input string what, input bit mark = 1'b0);
+    logic [JAM_RULES-1:0] want = '0;
     int found = -1;
     foreach (seen[i])
       if (seen[i].dir_b == dir_b && seen[i].tag == tag) begin
@@ -328,18 +358,24 @@
                                                    seen[found].verdict, verdict));
     check(seen[found].at == at, $sformatf("%s: %s tag %0d verdict in cycle %0d, %0d expected", what, dir_b ? "B" : "A", tag,
                                           seen[found].at, at));
+    if (mark) want[verdict[10:7]] = 1'b1;
+    check(seen[found].mark == want, $sformatf("%s: %s tag %0d hit_last %b with its verdict, %b expected", what,
+                                              dir_b ? "B" : "A", tag, seen[found].mark, want));
     seen.delete(found);
   endtask
 
   // Verdicts of two headers sent in one cycle: the one compared first comes out in
   // cycle at, the other one cycle later
   task automatic expect_pair(input logic [3:0] tag_a, input logic [3:0] tag_b, input logic [11:0] verdict_first,
-                             input logic [11:0] verdict_second, input int at, input string what);
+                             input logic [11:0] verdict_second, input int at, input string what,
+                             input bit mark_first = 1'b0);
     bit b_first = 0;
     foreach (seen[i])
       if (seen[i].dir_b && seen[i].tag == tag_b && seen[i].at == at) b_first = 1;
-    expect_verdict(1'b0, tag_a, b_first ? verdict_second : verdict_first, b_first ? at + 1 : at, what);
-    expect_verdict(1'b1, tag_b, b_first ? verdict_first : verdict_second, b_first ? at : at + 1, what);
+    expect_verdict(1'b0, tag_a, b_first ? verdict_second : verdict_first, b_first ? at + 1 : at, what,
+                   !b_first && mark_first);
+    expect_verdict(1'b1, tag_b, b_first ? verdict_first : verdict_second, b_first ? at : at + 1, what,
+                   b_first && mark_first);
   endtask
 
   task automatic wait_verdicts();
@@ -371,7 +407,7 @@
         header_at(n + 1, !dir_b, 4'd2, limited_header());
       join
       wait_verdicts();
-      expect_verdict(dir_b, 4'd1, V_LIMITED, n + 4, "last count");
+      expect_verdict(dir_b, 4'd1, V_LIMITED, n + 4, "last count", 1'b1);
       expect_verdict(!dir_b, 4'd2, V_NEXT, n + 5, "header one behind the last count");
       all_seen("after the last count");
       expect_left(LIMITED, 0, "after the last count");
@@ -386,7 +422,7 @@
         header_at(n, 1'b1, 4'd4, limited_header());
       join
       wait_verdicts();
-      expect_pair(4'd3, 4'd4, V_LIMITED, V_NEXT, n + 4, "last count, headers in one cycle");
+      expect_pair(4'd3, 4'd4, V_LIMITED, V_NEXT, n + 4, "last count, headers in one cycle", 1'b1);
       all_seen("after headers in one cycle");
       expect_left(LIMITED, 0, "after headers in one cycle");
     end
@@ -403,7 +439,7 @@
     wait_verdicts();
     expect_verdict(1'b0, 4'd5, V_LIMITED, n + 4, "three counts, first");
     expect_verdict(1'b1, 4'd6, V_LIMITED, n + 5, "three counts, second one behind");
-    expect_verdict(1'b0, 4'd7, V_LIMITED, n + 7, "three counts, third");
+    expect_verdict(1'b0, 4'd7, V_LIMITED, n + 7, "three counts, third", 1'b1);
     expect_verdict(1'b1, 4'd8, V_NEXT, n + 8, "three counts, fourth one behind");
     all_seen("after three counts");
     expect_left(LIMITED, 0, "after three counts");
@@ -418,7 +454,7 @@
     join
     wait_verdicts();
     expect_verdict(1'b1, 4'd9, V_LIMITED, n + 4, "two counts, first");
-    expect_verdict(1'b0, 4'd10, V_LIMITED, n + 5, "two counts, second one behind");
+    expect_verdict(1'b0, 4'd10, V_LIMITED, n + 5, "two counts, second one behind", 1'b1);
     expect_verdict(1'b1, 4'd11, V_NEXT, n + 8, "two counts, spent");
     all_seen("after two counts");
     expect_left(LIMITED, 0, "after two counts");
@@ -592,7 +628,7 @@
       header_at(n + 3, 1'b1, 4'd5, limited_header(16'h1234));
     join
     wait_verdicts();
-    expect_verdict(1'b1, 4'd3, V_LIMITED, n + 4, "new VALUE1 and MASK1, last count");
+    expect_verdict(1'b1, 4'd3, V_LIMITED, n + 4, "new VALUE1 and MASK1, last count", 1'b1);
     expect_verdict(1'b0, 4'd4, V_NEXT, n + 5, "new VALUE1 and MASK1, one behind");
     expect_verdict(1'b1, 4'd5, V_NEXT, n + 7, "new VALUE1 and MASK1, word 1 misses");
     all_seen("new VALUE1 and MASK1");
@@ -603,7 +639,9 @@
   // LIMIT at 0: the count neither falls nor stops the rule
   task automatic limit_off();
     int n;
-    for (int count = 0; count < 6; count += 5) begin
+    int counts[3] = '{0, 1, 5};
+    foreach (counts[c]) begin
+      int count = counts[c];
       write_action(LIMITED, (LIMITED_ACTION & ~32'h0800) | (32'(count) << 16));
       n = cycle + 6;
       fork
@@ -621,6 +659,118 @@
     end
   endtask
 
+  // Spent mark: armings of 1 to 3, each marked on its last verdict alone, and an
+  // arming of 0 that gives neither verdict nor mark
+  task automatic mark_counts();
+    int n;
+    for (int k = 0; k <= 3; k++) begin
+      write_action(LIMITED, LIMITED_ACTION | (32'(k) << 16));
+      n = cycle + 6;
+      fork
+        for (int h = 0; h <= k; h++) header_at(n + 3 * h, h[0], 4'(h), limited_header());
+      join
+      wait_verdicts();
+      for (int h = 0; h <= k; h++)
+        expect_verdict(h[0], 4'(h), (h < k) ? V_LIMITED : V_NEXT, n + 3 * h + 4,
+                       $sformatf("arming of %0d, header %0d", k, h), h == k - 1);
+      all_seen($sformatf("arming of %0d", k));
+      expect_left(LIMITED, 0, $sformatf("arming of %0d", k));
+    end
+  endtask
+
+  // ACTION written around the last verdict, in cycle n + k for a header in cycle n.
+  // The verdict's second compare cycle is n + 3 and its lowering cycle n + 4. A
+  // write up to n + 2 is seen by the verdict, a write in n + 3 or n + 4 leaves the
+  // count as written, and only a count of 1 lowered with no write gives the mark.
+  task automatic mark_write();
+    logic [31:0] answer;
+    int written[3] = '{5, 1, 0};
+    int n;
+    foreach (written[w]) begin
+      for (int k = 1; k <= 5; k++) begin
+        int count = written[w];
+        bit lowered = (k <= 2) && count != 0;
+        bit marked = (k == 5) || (k <= 2 && count == 1);
+        // A stop in the first compare cycle may meet the old or the new rule
+        if (count == 0 && k == 2) continue;
+        write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
+        n = cycle + 6;
+        fork
+          header_at(n, 1'b1, 4'd1, limited_header());
+          access_at(n + k, 1'b1, 12'(32 * LIMITED + 16), LIMITED_ACTION | (32'(count) << 16), answer);
+        join
+        rule_action[LIMITED] = (LIMITED_ACTION | (32'(count) << 16)) & ACTION_BITS;
+        wait_verdicts();
+        expect_verdict(1'b1, 4'd1, (count == 0 && k == 1) ? V_NEXT : V_LIMITED, n + 4,
+                       $sformatf("count of %0d written %0d cycles after the last header", count, k), marked);
+        all_seen($sformatf("count of %0d written %0d cycles after the last header", count, k));
+        expect_left(LIMITED, (k <= 2) ? (lowered ? count - 1 : 0) : count,
+                    $sformatf("count of %0d written %0d cycles after the last header", count, k));
+      end
+    end
+  endtask
+
+  // The matcher's clock stops at the edge after the last verdict's hit and runs
+  // again some cycles later. The hit is taken once, and the held hit lowers the
+  // count at the first edge that clocks again. The header of B, in its second
+  // compare cycle at the hit, misses the rule, and so does the next one of A,
+  // whose second compare cycle follows that first edge.
+  task automatic mark_gate();
+    int n;
+    for (int held = 1; held <= 6; held += 5) begin
+      write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
+      n = cycle + 6;
+      fork
+        header_at(n, 1'b0, 4'd1, limited_header());
+        header_at(n + 1, 1'b1, 4'd2, limited_header());
+        header_at(n + 2, 1'b0, 4'd3, limited_header());
+      join
+      while (cycle < n + 4) @(negedge core_clk);
+      check(hit_last[LIMITED] === 1'b1, $sformatf("stop after %0d: no mark with the last verdict", held));
+      clock_run = 1'b0;
+      repeat (held) @(negedge core_clk);
+      clock_run = 1'b1;
+      @(negedge core_clk);
+      check(hit_last == '0, $sformatf("stop for %0d: hit_last %b after the first edge that clocks again", held, hit_last));
+      wait_verdicts();
+      expect_verdict(1'b0, 4'd1, V_LIMITED, n + 4, $sformatf("stop for %0d, last verdict", held), 1'b1);
+      expect_verdict(1'b1, 4'd2, V_NEXT, n + 5 + held, $sformatf("stop for %0d, header behind", held));
+      expect_verdict(1'b0, 4'd3, V_NEXT, n + 6 + held, $sformatf("stop for %0d, header after the stop", held));
+      all_seen($sformatf("stop for %0d", held));
+      expect_left(LIMITED, 0, $sformatf("stop for %0d", held));
+    end
+  endtask
+
+  // A core reset in the cycle of the last verdict's hit clears the count, and the
+  // mark does not come back once the reset is over
+  task automatic mark_reset();
+    logic [31:0] answer;
+    int n;
+    int marks_before;
+    write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
+    n = cycle + 6;
+    header_at(n, 1'b0, 4'd1, limited_header());
+    while (cycle < n + 4) @(negedge core_clk);
+    core_rst_n = 1'b0;
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    marks_before = marks;
+    repeat (8) begin
+      check(hit_last == '0, $sformatf("hit_last %b after a reset in the last verdict's cycle", hit_last));
+      @(negedge core_clk);
+    end
+    check(marks == marks_before, "a mark after a reset in the last verdict's cycle");
+    bus_access(1'b0, 12'(32 * LIMITED + 16), 32'd0, answer);
+    check(answer == 32'd0, $sformatf("ACTION reads %08h after a reset in the last verdict's cycle", answer));
+    seen.delete();
+    for (int r = 0; r < JAM_RULES; r++) begin
+      rule_value[r] = '0;
+      rule_mask[r] = '0;
+      rule_action[r] = '0;
+      rule_left[r] = 0;
+    end
+  endtask
+
   // A core reset clears LIMIT and JAM_COUNT with the rest of the rule
   task automatic limit_reset();
     logic [31:0] answer;
@@ -775,9 +925,10 @@
     repeat (10) @(negedge core_clk);
     check(pending_a.size() == 0 && pending_b.size() == 0, "every header got its verdict");
     $display("jam_match: %0d verdicts, %0d hits, %0d with several rules hitting, %0d rule matches held back by the qualifier", verdicts, hits, multiple, held_back);
-    $display("jam_match: %0d verdicts of limited rules, %0d headers passed on by a spent rule, %0d of them one cycle behind the last count", limited_hits, passed_on, passed_behind);
+    $display("jam_match: %0d verdicts of limited rules, %0d headers passed on by a spent rule, %0d of them one cycle behind the last count, %0d spent marks", limited_hits, passed_on, passed_behind, marks);
     check(multiple > 50 && held_back > 50, "priority and qualifier cases covered");
     check(limited_hits > 50 && passed_on > 50 && passed_behind > 0, "jam limit cases covered");
+    check(marks > 20, "spent mark cases covered");
 
     // Jam limit, cycle by cycle
     directed = 1;
@@ -788,6 +939,10 @@
     limit_read();
     limit_value_mask();
     limit_off();
+    mark_counts();
+    mark_write();
+    mark_gate();
+    mark_reset();
     limit_reset();
 
     $display("%0d passed, %0d failed", passed, failed);
