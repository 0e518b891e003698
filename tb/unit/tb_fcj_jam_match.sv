// Unit test of fcj_jam_match: rule registers, priority, masks, qualifier, round robin, jam limit, spent mark
`timescale 1ps / 1fs
module tb_fcj_jam_match #(
  parameter int JAM_RULES = 8
);

  localparam int ROUNDS = 3000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         bus_req = 1'b0;
  logic         bus_write = 1'b0;
  logic [11:0]  bus_addr = 12'd0;
  logic [31:0]  bus_wdata = 32'd0;
  logic [31:0]  bus_rdata;
  logic [7:0]   trig_in_q = 8'd0;
  logic         hdr_a_valid = 1'b0;
  logic [3:0]   hdr_a_tag = 4'd0;
  logic [191:0] hdr_a_data = '0;
  logic         hdr_b_valid = 1'b0;
  logic [3:0]   hdr_b_tag = 4'd0;
  logic [191:0] hdr_b_data = '0;
  logic         vrd_a_valid;
  logic [3:0]   vrd_a_tag;
  logic         vrd_a_hit;
  logic [3:0]   vrd_a_rule;
  logic [2:0]   vrd_a_action;
  logic [3:0]   vrd_a_count;
  logic         vrd_b_valid;
  logic [3:0]   vrd_b_tag;
  logic         vrd_b_hit;
  logic [3:0]   vrd_b_rule;
  logic [2:0]   vrd_b_action;
  logic [3:0]   vrd_b_count;
  logic         hit_valid;
  logic         hit_dir;
  logic [3:0]   hit_rule;
  logic [JAM_RULES-1:0] hit_last;
  logic [15:0] held_a_tags;
  logic [15:0] held_b_tags;

  // The regional gate of the lane, stood in for by stopping the matcher's clock.
  // clock_run changes only while core_clk is low, and live tells whether the
  // last edge clocked the matcher, as the lane's region_live does.
  logic match_clk;
  bit   clock_run = 1'b1;
  bit   live = 1'b1;

  assign match_clk = core_clk && clock_run;

  fcj_jam_match #(
    .JAM_RULES (JAM_RULES)
  ) dut (
    .core_clk (match_clk),
    .*
  );

  always #500 core_clk = !core_clk;

  always @(posedge core_clk) live <= clock_run;

  // Reference copy of the rules, with the jam counts left
  localparam logic [31:0] ACTION_BITS = 32'h00FF_FFF7;

  logic [191:0] rule_value [JAM_RULES];
  logic [191:0] rule_mask [JAM_RULES];
  logic [31:0]  rule_action [JAM_RULES];
  int           rule_left [JAM_RULES];

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Bus access; the answer is sampled two cycles after the request
  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] answer);
    @(negedge core_clk);
    bus_req = 1'b1;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = data;
    @(negedge core_clk);
    bus_req = 1'b0;
    bus_addr = 12'hABC;
    bus_wdata = 32'hDEADBEEF;
    check(bus_rdata == 32'd0, "bus_rdata is 0 in the cycle after a request");
    @(negedge core_clk);
    answer = bus_rdata;
    @(negedge core_clk);
    check(bus_rdata == 32'd0, "bus_rdata is 0 in the cycle after the answer");
  endtask

  task automatic write_rule(input int r, input logic [191:0] value, input logic [191:0] mask, input logic [31:0] action);
    logic [31:0] answer;
    for (int w = 0; w < 6; w++) begin
      bus_access(1'b1, 12'(32 * r + w), value[32*w +: 32], answer);
      check(answer == 32'd0, "a write answers 0");
      bus_access(1'b1, 12'(32 * r + 8 + w), mask[32*w +: 32], answer);
    end
    bus_access(1'b1, 12'(32 * r + 16), action, answer);
    rule_value[r] = value;
    rule_mask[r] = mask;
    rule_action[r] = action & ACTION_BITS;
    rule_left[r] = action[23:16];
  endtask

  int multiple = 0;
  int held_back = 0;

  // Coverage of priority and qualifier cases
  function automatic void classify(input logic [191:0] header, input bit dir_b, input logic [7:0] trig);
    int matched = 0;
    for (int r = 0; r < JAM_RULES; r++) begin
      logic [15:0] a;
      a = rule_action[r];
      if (a[8] && (dir_b ? a[10] : a[9]) && (((header ^ rule_value[r]) & rule_mask[r]) == '0)) begin
        if (!a[15] || trig[a[14:12]]) matched++;
        else held_back++;
      end
    end
    if (matched > 1) multiple++;
  endfunction

  // Verdict of a header in compare order. A limited rule with no count left is
  // skipped, and its verdicts lower its count.
  int limited_hits = 0;
  int passed_on = 0;
  int passed_behind = 0;
  int spent_at [JAM_RULES];
  logic [JAM_RULES-1:0] judged_mark;

  function automatic logic [11:0] judge(input logic [191:0] header, input bit dir_b, input logic [7:0] trig);
    bit skipped = 0;
    judged_mark = '0;
    for (int r = 0; r < JAM_RULES; r++) begin
      logic [31:0] a;
      a = rule_action[r];
      if (a[8] && (dir_b ? a[10] : a[9]) && (((header ^ rule_value[r]) & rule_mask[r]) == '0) && (!a[15] || trig[a[14:12]])) begin
        if (a[11] && rule_left[r] == 0) begin
          if (!skipped) begin
            passed_on++;
            if (spent_at[r] == cycle - 1) passed_behind++;
          end
          skipped = 1;
          continue;
        end
        if (a[11]) begin
          limited_hits++;
          rule_left[r]--;
          if (rule_left[r] == 0) begin
            spent_at[r] = cycle;
            judged_mark[r] = 1'b1;
          end
        end
        return {1'b1, 4'(r), a[2:0], a[7:4]};
      end
    end
    return 12'd0;
  endfunction

  // Verdict scoreboard per direction. Random headers are judged as their verdicts
  // come out, which is compare order; the directed jam limit cases read the log.
  typedef struct {
    logic [3:0] tag;
    logic [191:0] header;
    logic [7:0] trig;
  } pending_t;

  typedef struct {
    int at;
    bit dir_b;
    logic [3:0] tag;
    logic [11:0] verdict;
    logic [JAM_RULES-1:0] mark;
  } seen_t;

  pending_t pending_a [$];
  pending_t pending_b [$];
  seen_t seen [$];
  bit directed = 0;
  int verdicts = 0;
  int hits = 0;
  int first_b = 0;
  int first_a = 0;

  function automatic void send_a(input logic [3:0] tag, input logic [191:0] header);
    hdr_a_valid = 1'b1;
    hdr_a_tag = tag;
    hdr_a_data = header;
    classify(header, 1'b0, trig_in_q);
    pending_a.push_back('{tag, header, trig_in_q});
  endfunction

  function automatic void send_b(input logic [3:0] tag, input logic [191:0] header);
    hdr_b_valid = 1'b1;
    hdr_b_tag = tag;
    hdr_b_data = header;
    classify(header, 1'b1, trig_in_q);
    pending_b.push_back('{tag, header, trig_in_q});
  endfunction

  int marks = 0;

  // Outputs are taken only in cycles after an edge that clocked the matcher
  always @(negedge core_clk) if (live) begin
    logic [JAM_RULES-1:0] want_mark;
    want_mark = '0;
    if (hit_last != '0) marks++;
    check(hit_valid || hit_last == '0, $sformatf("hit_last %b without a hit", hit_last));
    if (vrd_a_valid) begin
      pending_t p;
      if (directed) begin
        seen.push_back('{cycle, 1'b0, vrd_a_tag, {vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count}, hit_last});
      end else if (pending_a.size() == 0) begin
        check(1'b0, "unexpected verdict A");
      end else begin
        logic [15:0] e;
        p = pending_a.pop_front();
        e = {p.tag, judge(p.header, 1'b0, p.trig)};
        want_mark |= judged_mark;
        check({vrd_a_tag, vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count} == e, $sformatf("verdict A %h expected %h", {vrd_a_tag, vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count}, e));
      end
      verdicts++;
    end
    if (vrd_b_valid) begin
      pending_t p;
      if (directed) begin
        seen.push_back('{cycle, 1'b1, vrd_b_tag, {vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count}, hit_last});
      end else if (pending_b.size() == 0) begin
        check(1'b0, "unexpected verdict B");
      end else begin
        logic [15:0] e;
        p = pending_b.pop_front();
        e = {p.tag, judge(p.header, 1'b1, p.trig)};
        want_mark |= judged_mark;
        check({vrd_b_tag, vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count} == e, $sformatf("verdict B %h expected %h", {vrd_b_tag, vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count}, e));
      end
      verdicts++;
    end
    if (!directed) check(hit_last == want_mark, $sformatf("hit_last %b, %b expected", hit_last, want_mark));
    check(!(vrd_a_valid && vrd_b_valid), "one verdict per cycle");
    check(hit_valid == ((vrd_a_valid && vrd_a_hit) || (vrd_b_valid && vrd_b_hit)), "hit_valid with the verdict");
    if (hit_valid) begin
      hits++;
      check(hit_dir == vrd_b_valid, "hit_dir");
      check(hit_rule == (vrd_b_valid ? vrd_b_rule : vrd_a_rule), "hit_rule");
    end
  end

  function automatic logic [191:0] random_header(input int toward);
    logic [191:0] h;
    for (int w = 0; w < 6; w++) h[32*w +: 32] = $urandom;
    if (toward >= 0) h = (rule_value[toward] & rule_mask[toward]) | (h & ~rule_mask[toward]);
    return h;
  endfunction

  // Jam limit cases. Rule 2 is limited and rule 5 hits every header that rule 2
  // hits, so a header passed on by the spent rule is seen on rule 5. Rule 1 wins
  // over rule 2 where header word 1 is BEEF.

  localparam int FIRST = 1;
  localparam int LIMITED = 2;
  localparam int NEXT = 5;
  localparam logic [31:0] LIMITED_ACTION = 32'h0000_0F03;
  localparam logic [11:0] V_FIRST = {1'b1, 4'(FIRST), 3'd1, 4'd0};
  localparam logic [11:0] V_LIMITED = {1'b1, 4'(LIMITED), 3'd3, 4'd0};
  localparam logic [11:0] V_NEXT = {1'b1, 4'(NEXT), 3'd2, 4'd0};

  function automatic logic [191:0] limited_header(input int word1_high = -1);
    logic [191:0] h = random_header(-1);
    h[7:0] = 8'h21;
    h[47:32] = 16'h0000;
    if (word1_high >= 0) h[63:48] = 16'(word1_high);
    return h;
  endfunction

  function automatic logic [191:0] missing_header();
    logic [191:0] h = limited_header();
    h[7:0] = 8'h22;
    return h;
  endfunction

  function automatic logic [191:0] first_header();
    logic [191:0] h = limited_header();
    h[47:32] = 16'hBEEF;
    return h;
  endfunction

  // One header in cycle at, for that cycle alone
  task automatic header_at(input int at, input bit dir_b, input logic [3:0] tag, input logic [191:0] header);
    while (cycle < at) @(negedge core_clk);
    if (dir_b) begin
      hdr_b_valid = 1'b1;
      hdr_b_tag = tag;
      hdr_b_data = header;
    end else begin
      hdr_a_valid = 1'b1;
      hdr_a_tag = tag;
      hdr_a_data = header;
    end
    @(negedge core_clk);
    if (dir_b) hdr_b_valid = 1'b0;
    else hdr_a_valid = 1'b0;
  endtask

  // A bus access is done in the cycle after its request, when the bus input
  // registers hold it; this one is done in cycle at
  task automatic access_at(input int at, input bit write, input logic [11:0] addr, input logic [31:0] data,
                           output logic [31:0] answer);
    while (cycle < at - 2) @(negedge core_clk);
    bus_access(write, addr, data, answer);
  endtask

  task automatic write_action(input int r, input logic [31:0] action);
    logic [31:0] answer;
    bus_access(1'b1, 12'(32 * r + 16), action, answer);
    rule_action[r] = action & ACTION_BITS;
    rule_left[r] = action[23:16];
  endtask

  function automatic logic [31:0] action_with(input int r, input int left);
    logic [31:0] v = rule_action[r];
    v[23:16] = 8'(left);
    return v;
  endfunction

  task automatic expect_left(input int r, input int left, input string what);
    logic [31:0] answer;
    bus_access(1'b0, 12'(32 * r + 16), 32'd0, answer);
    check(answer == action_with(r, left), $sformatf("%s: ACTION reads %08h, %08h expected", what, answer, action_with(r, left)));
    rule_left[r] = left;
  endtask

  // The verdict of a header from the log, in cycle at
  task automatic expect_verdict(input bit dir_b, input logic [3:0] tag, input logic [11:0] verdict, input int at,
                                input string what, input bit mark = 1'b0);
    logic [JAM_RULES-1:0] want = '0;
    int found = -1;
    foreach (seen[i])
      if (seen[i].dir_b == dir_b && seen[i].tag == tag) begin
        found = i;
        break;
      end
    if (found < 0) begin
      check(1'b0, $sformatf("%s: no verdict for %s tag %0d", what, dir_b ? "B" : "A", tag));
      return;
    end
    check(seen[found].verdict == verdict, $sformatf("%s: %s tag %0d verdict %h, %h expected", what, dir_b ? "B" : "A", tag,
                                                   seen[found].verdict, verdict));
    check(seen[found].at == at, $sformatf("%s: %s tag %0d verdict in cycle %0d, %0d expected", what, dir_b ? "B" : "A", tag,
                                          seen[found].at, at));
    if (mark) want[verdict[10:7]] = 1'b1;
    check(seen[found].mark == want, $sformatf("%s: %s tag %0d hit_last %b with its verdict, %b expected", what,
                                              dir_b ? "B" : "A", tag, seen[found].mark, want));
    seen.delete(found);
  endtask

  // Verdicts of two headers sent in one cycle: the one compared first comes out in
  // cycle at, the other one cycle later
  task automatic expect_pair(input logic [3:0] tag_a, input logic [3:0] tag_b, input logic [11:0] verdict_first,
                             input logic [11:0] verdict_second, input int at, input string what,
                             input bit mark_first = 1'b0);
    bit b_first = 0;
    foreach (seen[i])
      if (seen[i].dir_b && seen[i].tag == tag_b && seen[i].at == at) b_first = 1;
    expect_verdict(1'b0, tag_a, b_first ? verdict_second : verdict_first, b_first ? at + 1 : at, what,
                   !b_first && mark_first);
    expect_verdict(1'b1, tag_b, b_first ? verdict_first : verdict_second, b_first ? at : at + 1, what,
                   b_first && mark_first);
  endtask

  task automatic wait_verdicts();
    repeat (8) @(negedge core_clk);
  endtask

  task automatic all_seen(input string what);
    check(seen.size() == 0, $sformatf("%s: %0d verdicts more than headers", what, seen.size()));
    seen.delete();
  endtask

  task automatic limit_rules();
    for (int r = 0; r < JAM_RULES; r++) write_rule(r, '0, '0, 32'd0);
    write_rule(FIRST, {144'd0, 16'hBEEF, 32'd0}, {144'd0, 16'hFFFF, 32'd0}, 32'h0000_0701);
    write_rule(LIMITED, {184'd0, 8'h21}, {184'd0, 8'hFF}, LIMITED_ACTION);
    write_rule(NEXT, {188'd0, 4'h1}, {188'd0, 4'hF}, 32'h0000_0702);
    trig_in_q = 8'h00;
  endtask

  // The header in the second compare cycle while the last count falls, the other
  // direction's one cycle behind, is judged as if the rule were disabled
  task automatic limit_behind();
    int n;
    for (int dir_b = 0; dir_b < 2; dir_b++) begin
      write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
      n = cycle + 6;
      fork
        header_at(n, dir_b, 4'd1, limited_header());
        header_at(n + 1, !dir_b, 4'd2, limited_header());
      join
      wait_verdicts();
      expect_verdict(dir_b, 4'd1, V_LIMITED, n + 4, "last count", 1'b1);
      expect_verdict(!dir_b, 4'd2, V_NEXT, n + 5, "header one behind the last count");
      all_seen("after the last count");
      expect_left(LIMITED, 0, "after the last count");
    end

    // Both in one cycle: the one compared first takes the count
    repeat (2) begin
      write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
      n = cycle + 6;
      fork
        header_at(n, 1'b0, 4'd3, limited_header());
        header_at(n, 1'b1, 4'd4, limited_header());
      join
      wait_verdicts();
      expect_pair(4'd3, 4'd4, V_LIMITED, V_NEXT, n + 4, "last count, headers in one cycle", 1'b1);
      all_seen("after headers in one cycle");
      expect_left(LIMITED, 0, "after headers in one cycle");
    end

    // Three counts over four headers, the last one behind the third
    write_action(LIMITED, LIMITED_ACTION | 32'h0003_0000);
    n = cycle + 6;
    fork
      header_at(n, 1'b0, 4'd5, limited_header());
      header_at(n + 1, 1'b1, 4'd6, limited_header());
      header_at(n + 3, 1'b0, 4'd7, limited_header());
      header_at(n + 4, 1'b1, 4'd8, limited_header());
    join
    wait_verdicts();
    expect_verdict(1'b0, 4'd5, V_LIMITED, n + 4, "three counts, first");
    expect_verdict(1'b1, 4'd6, V_LIMITED, n + 5, "three counts, second one behind");
    expect_verdict(1'b0, 4'd7, V_LIMITED, n + 7, "three counts, third", 1'b1);
    expect_verdict(1'b1, 4'd8, V_NEXT, n + 8, "three counts, fourth one behind");
    all_seen("after three counts");
    expect_left(LIMITED, 0, "after three counts");

    // Two counts, both used one cycle apart, and a spent rule after them
    write_action(LIMITED, LIMITED_ACTION | 32'h0002_0000);
    n = cycle + 6;
    fork
      header_at(n, 1'b1, 4'd9, limited_header());
      header_at(n + 1, 1'b0, 4'd10, limited_header());
      header_at(n + 4, 1'b1, 4'd11, limited_header());
    join
    wait_verdicts();
    expect_verdict(1'b1, 4'd9, V_LIMITED, n + 4, "two counts, first");
    expect_verdict(1'b0, 4'd10, V_LIMITED, n + 5, "two counts, second one behind", 1'b1);
    expect_verdict(1'b1, 4'd11, V_NEXT, n + 8, "two counts, spent");
    all_seen("after two counts");
    expect_left(LIMITED, 0, "after two counts");
  endtask

  // A limited rule that matches but gives no verdict keeps its count
  task automatic limit_no_verdict();
    int n;
    write_action(LIMITED, LIMITED_ACTION | 32'h0002_0000);
    n = cycle + 6;
    fork
      header_at(n, 1'b0, 4'd1, first_header());
      header_at(n + 1, 1'b1, 4'd2, first_header());
    join
    wait_verdicts();
    expect_verdict(1'b0, 4'd1, V_FIRST, n + 4, "priority lost");
    expect_verdict(1'b1, 4'd2, V_FIRST, n + 5, "priority lost");
    all_seen("after the priority was lost");
    expect_left(LIMITED, 2, "after the priority was lost");

    // Direction B off
    write_action(LIMITED, (LIMITED_ACTION & ~32'h0400) | 32'h0002_0000);
    n = cycle + 6;
    fork
      header_at(n, 1'b1, 4'd3, limited_header());
      header_at(n + 1, 1'b0, 4'd4, limited_header());
    join
    wait_verdicts();
    expect_verdict(1'b1, 4'd3, V_NEXT, n + 4, "direction unmet");
    expect_verdict(1'b0, 4'd4, V_LIMITED, n + 5, "direction met");
    all_seen("after a direction unmet");
    expect_left(LIMITED, 1, "after a direction unmet");

    // Qualifier on trig_in bit 3
    write_action(LIMITED, LIMITED_ACTION | 32'h0002_B000);
    trig_in_q = 8'hF7;
    n = cycle + 6;
    fork
      header_at(n, 1'b0, 4'd5, limited_header());
      header_at(n + 1, 1'b1, 4'd6, limited_header());
    join
    wait_verdicts();
    expect_verdict(1'b0, 4'd5, V_NEXT, n + 4, "qualifier unmet");
    expect_verdict(1'b1, 4'd6, V_NEXT, n + 5, "qualifier unmet");
    all_seen("after the qualifier was unmet");
    expect_left(LIMITED, 2, "after the qualifier was unmet");
    trig_in_q = 8'h08;
    n = cycle + 6;
    fork
      header_at(n, 1'b0, 4'd7, limited_header());
      header_at(n + 1, 1'b1, 4'd8, missing_header());
    join
    wait_verdicts();
    expect_verdict(1'b0, 4'd7, V_LIMITED, n + 4, "qualifier met");
    expect_verdict(1'b1, 4'd8, 12'd0, n + 5, "mask unmet");
    all_seen("after a mask unmet");
    expect_left(LIMITED, 1, "after a mask unmet");
    trig_in_q = 8'h00;
  endtask

  // ACTION written around a verdict of the limited rule: before its second compare
  // cycle the verdict lowers the written count, from that cycle on the write wins
  task automatic limit_write();
    logic [31:0] answer;
    int n;
    for (int k = 1; k <= 5; k++) begin
      write_action(LIMITED, LIMITED_ACTION | 32'h0002_0000);
      n = cycle + 6;
      fork
        header_at(n, 1'b0, 4'd1, limited_header());
        access_at(n + k, 1'b1, 12'(32 * LIMITED + 16), LIMITED_ACTION | 32'h0007_0000, answer);
      join
      rule_action[LIMITED] = (LIMITED_ACTION | 32'h0007_0000) & ACTION_BITS;
      wait_verdicts();
      expect_verdict(1'b0, 4'd1, V_LIMITED, n + 4, $sformatf("write %0d cycles after the header", k));
      all_seen($sformatf("write %0d cycles after the header", k));
      expect_left(LIMITED, (k < 3) ? 6 : 7, $sformatf("write %0d cycles after the header", k));
    end

    // Two verdicts one cycle apart and the write in the lowering of either
    for (int k = 3; k <= 5; k++) begin
      write_action(LIMITED, LIMITED_ACTION | 32'h0003_0000);
      n = cycle + 6;
      fork
        header_at(n, 1'b0, 4'd2, limited_header());
        header_at(n + 1, 1'b1, 4'd3, limited_header());
        access_at(n + k, 1'b1, 12'(32 * LIMITED + 16), LIMITED_ACTION | 32'h0007_0000, answer);
      join
      rule_action[LIMITED] = (LIMITED_ACTION | 32'h0007_0000) & ACTION_BITS;
      wait_verdicts();
      expect_verdict(1'b0, 4'd2, V_LIMITED, n + 4, $sformatf("write %0d cycles after two headers", k));
      expect_verdict(1'b1, 4'd3, V_LIMITED, n + 5, $sformatf("write %0d cycles after two headers", k));
      all_seen($sformatf("write %0d cycles after two headers", k));
      expect_left(LIMITED, (k == 3) ? 6 : 7, $sformatf("write %0d cycles after two headers", k));
    end

    // A stop by a count of 0: the verdict judged on the old rule leaves it at 0
    for (int k = 1; k <= 5; k++) begin
      if (k == 2) continue;
      write_action(LIMITED, LIMITED_ACTION | 32'h0002_0000);
      n = cycle + 6;
      fork
        header_at(n, 1'b0, 4'd4, limited_header());
        access_at(n + k, 1'b1, 12'(32 * LIMITED + 16), LIMITED_ACTION, answer);
        header_at(n + 8, 1'b1, 4'd5, limited_header());
      join
      rule_action[LIMITED] = LIMITED_ACTION;
      wait_verdicts();
      expect_verdict(1'b0, 4'd4, (k == 1) ? V_NEXT : V_LIMITED, n + 4, $sformatf("stop %0d cycles after the header", k));
      expect_verdict(1'b1, 4'd5, V_NEXT, n + 12, $sformatf("stop %0d cycles after the header", k));
      all_seen($sformatf("stop %0d cycles after the header", k));
      expect_left(LIMITED, 0, $sformatf("stop %0d cycles after the header", k));
    end
  endtask

  // ACTION read around a lowering: the read in its cycle returns the count before it
  task automatic limit_read();
    logic [31:0] answer;
    int n;
    for (int k = 3; k <= 5; k++) begin
      write_action(LIMITED, LIMITED_ACTION | 32'h0005_0000);
      n = cycle + 6;
      fork
        header_at(n, 1'b1, 4'd1, limited_header());
        access_at(n + k, 1'b0, 12'(32 * LIMITED + 16), 32'd0, answer);
      join
      check(answer == action_with(LIMITED, (k < 5) ? 5 : 4),
            $sformatf("read %0d cycles after the header: %08h, %08h expected", k, answer, action_with(LIMITED, (k < 5) ? 5 : 4)));
      wait_verdicts();
      expect_verdict(1'b1, 4'd1, V_LIMITED, n + 4, $sformatf("read %0d cycles after the header", k));
      all_seen($sformatf("read %0d cycles after the header", k));
      expect_left(LIMITED, 4, $sformatf("read %0d cycles after the header", k));
    end
  endtask

  // VALUE and MASK written in the cycle of a lowering both take effect
  task automatic limit_value_mask();
    logic [31:0] answer;
    int n;
    write_action(LIMITED, LIMITED_ACTION | 32'h0003_0000);
    n = cycle + 6;
    fork
      header_at(n, 1'b0, 4'd1, limited_header(16'h1234));
      access_at(n + 4, 1'b1, 12'(32 * LIMITED + 1), 32'h5555_0000, answer);
    join
    rule_value[LIMITED][63:32] = 32'h5555_0000;
    wait_verdicts();
    expect_verdict(1'b0, 4'd1, V_LIMITED, n + 4, "VALUE1 written in a lowering");
    all_seen("VALUE1 written in a lowering");
    expect_left(LIMITED, 2, "VALUE1 written in a lowering");
    n = cycle + 6;
    fork
      header_at(n, 1'b1, 4'd2, limited_header(16'h1234));
      access_at(n + 4, 1'b1, 12'(32 * LIMITED + 9), 32'hFFFF_0000, answer);
    join
    rule_mask[LIMITED][63:32] = 32'hFFFF_0000;
    wait_verdicts();
    expect_verdict(1'b1, 4'd2, V_LIMITED, n + 4, "MASK1 written in a lowering");
    all_seen("MASK1 written in a lowering");
    expect_left(LIMITED, 1, "MASK1 written in a lowering");
    bus_access(1'b0, 12'(32 * LIMITED + 1), 32'd0, answer);
    check(answer == 32'h5555_0000, $sformatf("VALUE1 reads %08h after a write in a lowering", answer));
    bus_access(1'b0, 12'(32 * LIMITED + 9), 32'd0, answer);
    check(answer == 32'hFFFF_0000, $sformatf("MASK1 reads %08h after a write in a lowering", answer));

    // The new word decides: 1234 misses, 5555 takes the last count
    n = cycle + 6;
    fork
      header_at(n, 1'b1, 4'd3, limited_header(16'h5555));
      header_at(n + 1, 1'b0, 4'd4, limited_header(16'h5555));
      header_at(n + 3, 1'b1, 4'd5, limited_header(16'h1234));
    join
    wait_verdicts();
    expect_verdict(1'b1, 4'd3, V_LIMITED, n + 4, "new VALUE1 and MASK1, last count", 1'b1);
    expect_verdict(1'b0, 4'd4, V_NEXT, n + 5, "new VALUE1 and MASK1, one behind");
    expect_verdict(1'b1, 4'd5, V_NEXT, n + 7, "new VALUE1 and MASK1, word 1 misses");
    all_seen("new VALUE1 and MASK1");
    expect_left(LIMITED, 0, "new VALUE1 and MASK1");
    write_rule(LIMITED, {184'd0, 8'h21}, {184'd0, 8'hFF}, LIMITED_ACTION);
  endtask

  // LIMIT at 0: the count neither falls nor stops the rule
  task automatic limit_off();
    int n;
    int counts[3] = '{0, 1, 5};
    foreach (counts[c]) begin
      int count = counts[c];
      write_action(LIMITED, (LIMITED_ACTION & ~32'h0800) | (32'(count) << 16));
      n = cycle + 6;
      fork
        header_at(n, 1'b0, 4'd1, limited_header());
        header_at(n + 1, 1'b1, 4'd2, limited_header());
        header_at(n + 3, 1'b0, 4'd3, limited_header());
        header_at(n + 3, 1'b1, 4'd4, limited_header());
      join
      wait_verdicts();
      expect_verdict(1'b0, 4'd1, V_LIMITED, n + 4, "LIMIT at 0");
      expect_verdict(1'b1, 4'd2, V_LIMITED, n + 5, "LIMIT at 0, one behind");
      expect_pair(4'd3, 4'd4, V_LIMITED, V_LIMITED, n + 7, "LIMIT at 0, in one cycle");
      all_seen("LIMIT at 0");
      expect_left(LIMITED, count, "LIMIT at 0");
    end
  endtask

  // Spent mark: armings of 1 to 3, each marked on its last verdict alone, and an
  // arming of 0 that gives neither verdict nor mark
  task automatic mark_counts();
    int n;
    for (int k = 0; k <= 3; k++) begin
      write_action(LIMITED, LIMITED_ACTION | (32'(k) << 16));
      n = cycle + 6;
      fork
        for (int h = 0; h <= k; h++) header_at(n + 3 * h, h[0], 4'(h), limited_header());
      join
      wait_verdicts();
      for (int h = 0; h <= k; h++)
        expect_verdict(h[0], 4'(h), (h < k) ? V_LIMITED : V_NEXT, n + 3 * h + 4,
                       $sformatf("arming of %0d, header %0d", k, h), h == k - 1);
      all_seen($sformatf("arming of %0d", k));
      expect_left(LIMITED, 0, $sformatf("arming of %0d", k));
    end
  endtask

  // ACTION written around the last verdict, in cycle n + k for a header in cycle n.
  // The verdict's second compare cycle is n + 3 and its lowering cycle n + 4. A
  // write up to n + 2 is seen by the verdict, a write in n + 3 or n + 4 leaves the
  // count as written, and only a count of 1 lowered with no write gives the mark.
  task automatic mark_write();
    logic [31:0] answer;
    int written[3] = '{5, 1, 0};
    int n;
    foreach (written[w]) begin
      for (int k = 1; k <= 5; k++) begin
        int count = written[w];
        bit lowered = (k <= 2) && count != 0;
        bit marked = (k == 5) || (k <= 2 && count == 1);
        // A stop in the first compare cycle may meet the old or the new rule
        if (count == 0 && k == 2) continue;
        write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
        n = cycle + 6;
        fork
          header_at(n, 1'b1, 4'd1, limited_header());
          access_at(n + k, 1'b1, 12'(32 * LIMITED + 16), LIMITED_ACTION | (32'(count) << 16), answer);
        join
        rule_action[LIMITED] = (LIMITED_ACTION | (32'(count) << 16)) & ACTION_BITS;
        wait_verdicts();
        expect_verdict(1'b1, 4'd1, (count == 0 && k == 1) ? V_NEXT : V_LIMITED, n + 4,
                       $sformatf("count of %0d written %0d cycles after the last header", count, k), marked);
        all_seen($sformatf("count of %0d written %0d cycles after the last header", count, k));
        expect_left(LIMITED, (k <= 2) ? (lowered ? count - 1 : 0) : count,
                    $sformatf("count of %0d written %0d cycles after the last header", count, k));
      end
    end
  endtask

  // The matcher's clock stops at the edge after the last verdict's hit and runs
  // again some cycles later. The hit is taken once, and the held hit lowers the
  // count at the first edge that clocks again. The header of B, in its second
  // compare cycle at the hit, misses the rule, and so does the next one of A,
  // whose second compare cycle follows that first edge.
  task automatic mark_gate();
    int n;
    for (int held = 1; held <= 6; held += 5) begin
      write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
      n = cycle + 6;
      fork
        header_at(n, 1'b0, 4'd1, limited_header());
        header_at(n + 1, 1'b1, 4'd2, limited_header());
        header_at(n + 2, 1'b0, 4'd3, limited_header());
      join
      while (cycle < n + 4) @(negedge core_clk);
      check(hit_last[LIMITED] === 1'b1, $sformatf("stop after %0d: no mark with the last verdict", held));
      clock_run = 1'b0;
      repeat (held) @(negedge core_clk);
      clock_run = 1'b1;
      @(negedge core_clk);
      check(hit_last == '0, $sformatf("stop for %0d: hit_last %b after the first edge that clocks again", held, hit_last));
      wait_verdicts();
      expect_verdict(1'b0, 4'd1, V_LIMITED, n + 4, $sformatf("stop for %0d, last verdict", held), 1'b1);
      expect_verdict(1'b1, 4'd2, V_NEXT, n + 5 + held, $sformatf("stop for %0d, header behind", held));
      expect_verdict(1'b0, 4'd3, V_NEXT, n + 6 + held, $sformatf("stop for %0d, header after the stop", held));
      all_seen($sformatf("stop for %0d", held));
      expect_left(LIMITED, 0, $sformatf("stop for %0d", held));
    end
  endtask

  // A core reset in the cycle of the last verdict's hit clears the count, and the
  // mark does not come back once the reset is over
  task automatic mark_reset();
    logic [31:0] answer;
    int n;
    int marks_before;
    write_action(LIMITED, LIMITED_ACTION | 32'h0001_0000);
    n = cycle + 6;
    header_at(n, 1'b0, 4'd1, limited_header());
    while (cycle < n + 4) @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    marks_before = marks;
    repeat (8) begin
      check(hit_last == '0, $sformatf("hit_last %b after a reset in the last verdict's cycle", hit_last));
      @(negedge core_clk);
    end
    check(marks == marks_before, "a mark after a reset in the last verdict's cycle");
    bus_access(1'b0, 12'(32 * LIMITED + 16), 32'd0, answer);
    check(answer == 32'd0, $sformatf("ACTION reads %08h after a reset in the last verdict's cycle", answer));
    seen.delete();
    for (int r = 0; r < JAM_RULES; r++) begin
      rule_value[r] = '0;
      rule_mask[r] = '0;
      rule_action[r] = '0;
      rule_left[r] = 0;
    end
  endtask

  // A core reset clears LIMIT and JAM_COUNT with the rest of the rule
  task automatic limit_reset();
    logic [31:0] answer;
    for (int r = 0; r < JAM_RULES; r++) write_action(r, 32'h00A5_08F7 ^ (32'(r) << 16));
    write_action(LIMITED, LIMITED_ACTION | 32'h0009_0000);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    for (int r = 0; r < JAM_RULES; r++) begin
      bus_access(1'b0, 12'(32 * r + 16), 32'd0, answer);
      check(answer == 32'd0, $sformatf("ACTION of rule %0d reads %08h after a core reset", r, answer));
      rule_value[r] = '0;
      rule_mask[r] = '0;
      rule_action[r] = '0;
      rule_left[r] = 0;
    end
  endtask

  initial begin
    logic [31:0] answer;
    logic [191:0] value;
    logic [191:0] mask;
    logic [31:0] action;
    int first_cycle;

    for (int r = 0; r < JAM_RULES; r++) spent_at[r] = -10;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Reset state and MATCH_INFO
    bus_access(1'b0, 12'hFFF, 32'd0, answer);
    check(answer == JAM_RULES, "MATCH_INFO");
    for (int r = 0; r < JAM_RULES; r++) begin
      bus_access(1'b0, 12'(32 * r + 16), 32'd0, answer);
      check(answer == 32'd0, $sformatf("ACTION of rule %0d resets to 0", r));
    end
    bus_access(1'b0, 12'h3E5, 32'd0, answer);
    check(answer == 32'd0, "VALUE resets to 0");
    bus_access(1'b0, 12'h006, 32'd0, answer);
    check(answer == 32'd0, "unused offset reads 0");

    // Read back of every rule word
    for (int r = 0; r < JAM_RULES; r++) begin
      for (int w = 0; w < 6; w++) begin
        value[32*w +: 32] = $urandom;
        mask[32*w +: 32] = $urandom;
      end
      write_rule(r, value, mask, $urandom & ~32'h0100);
    end
    for (int r = 0; r < JAM_RULES; r++) begin
      for (int w = 0; w < 6; w++) begin
        bus_access(1'b0, 12'(32 * r + w), 32'd0, answer);
        check(answer == rule_value[r][32*w +: 32], $sformatf("VALUE%0d of rule %0d", w, r));
        bus_access(1'b0, 12'(32 * r + 8 + w), 32'd0, answer);
        check(answer == rule_mask[r][32*w +: 32], $sformatf("MASK%0d of rule %0d", w, r));
      end
      bus_access(1'b0, 12'(32 * r + 16), 32'd0, answer);
      check(answer == rule_action[r], $sformatf("ACTION of rule %0d reads %08h, %08h expected", r, answer, rule_action[r]));
    end

    // Directed rules: word 0 exact on rule 1, a byte of word 5 on rule 3 (A only),
    // everything on rule 5 behind trig_in bit 6, everything on rule 7 (B only)
    write_rule(0, '0, '0, 32'h0000);
    write_rule(1, {160'd0, 32'hAABBCCDD}, {160'd0, 32'hFFFFFFFF}, 32'h0731);
    write_rule(2, '0, '0, 32'h0000);
    write_rule(3, {32'h00000011, 160'd0}, {32'h000000FF, 160'd0}, 32'h0222);
    write_rule(4, '0, '0, 32'h0000);
    write_rule(5, '0, '0, 32'hE774);
    write_rule(6, '0, '0, 32'h0000);
    write_rule(7, '0, '0, 32'h0595);

    // One header from A: latency and priority
    trig_in_q = 8'h40;
    @(negedge core_clk);
    send_a(4'd2, {32'h12345611, 128'd0, 32'hAABBCCDD});
    check(judge(hdr_a_data, 1'b0, trig_in_q) == {1'b1, 4'd1, 3'd1, 4'd3}, "model: rule 1 wins over 3 and 5");
    first_cycle = cycle;
    @(negedge core_clk);
    hdr_a_valid = 1'b0;
    while (!vrd_a_valid) @(negedge core_clk);
    check(cycle - first_cycle == 4, $sformatf("verdict latency %0d cycles", cycle - first_cycle));
    repeat (4) @(negedge core_clk);

    // Random rounds. Headers from A and B may arrive in the same cycle or one
    // apart; the qualifier input changes only between rounds. Half the rules are
    // limited, with counts that run out within a few rounds.
    for (int round = 0; round < ROUNDS; round++) begin
      int gap;
      bit do_a;
      bit do_b;
      if ((round % 200) == 0) begin
        for (int r = 0; r < JAM_RULES; r++) begin
          for (int w = 0; w < 6; w++) begin
            value[32*w +: 32] = $urandom;
            if ((round / 200) % 2 == 0) mask[32*w +: 32] = ($urandom % 3 == 0) ? 32'd0 : ($urandom & $urandom & $urandom);
            else mask[32*w +: 32] = ($urandom % 3 != 0) ? 32'd0 : ($urandom & $urandom & $urandom & $urandom);
          end
          action = ($urandom & 32'h0000_FFFF) | 32'h0100;
          action[23:16] = action[11] ? 8'($urandom % 6) : 8'($urandom);
          write_rule(r, value, mask, action);
        end
      end else if ((round % 25) == 0) begin
        for (int r = 0; r < JAM_RULES; r++)
          if (rule_action[r][11]) write_action(r, action_with(r, 1 + $urandom % 5));
      end
      trig_in_q = 8'($urandom);
      do_a = ($urandom % 4) != 0;
      do_b = ($urandom % 4) != 0;
      gap = $urandom % 3;
      @(negedge core_clk);
      if (do_a) send_a(4'($urandom), random_header(($urandom % 5 == 0) ? -1 : int'($urandom % JAM_RULES)));
      if (do_b && gap == 0) send_b(4'($urandom), random_header(($urandom % 5 == 0) ? -1 : int'($urandom % JAM_RULES)));
      @(negedge core_clk);
      hdr_a_valid = 1'b0;
      hdr_b_valid = 1'b0;
      if (do_b && gap != 0) begin
        repeat (gap - 1) @(negedge core_clk);
        send_b(4'($urandom), random_header(($urandom % 5 == 0) ? -1 : int'($urandom % JAM_RULES)));
        @(negedge core_clk);
        hdr_b_valid = 1'b0;
      end
      repeat (6) @(negedge core_clk);
    end

    // Round robin: both directions wait in the same cycle, twice in a row
    for (int k = 0; k < 4; k++) begin
      int cycle_a;
      int cycle_b;
      @(negedge core_clk);
      send_a(4'd0, random_header(-1));
      send_b(4'd1, random_header(-1));
      @(negedge core_clk);
      hdr_a_valid = 1'b0;
      hdr_b_valid = 1'b0;
      cycle_a = 0;
      cycle_b = 0;
      repeat (8) begin
        if (vrd_a_valid) cycle_a = cycle;
        if (vrd_b_valid) cycle_b = cycle;
        @(negedge core_clk);
      end
      check(cycle_a != 0 && cycle_b != 0, "both verdicts back");
      check(cycle_a - cycle_b == 1 || cycle_b - cycle_a == 1, "verdicts one cycle apart");
      if (cycle_b < cycle_a) first_b++;
      else first_a++;
    end
    check(first_a == 2 && first_b == 2, $sformatf("alternating order (A first %0d, B first %0d)", first_a, first_b));

    repeat (10) @(negedge core_clk);
    check(pending_a.size() == 0 && pending_b.size() == 0, "every header got its verdict");
    $display("jam_match: %0d verdicts, %0d hits, %0d with several rules hitting, %0d rule matches held back by the qualifier", verdicts, hits, multiple, held_back);
    $display("jam_match: %0d verdicts of limited rules, %0d headers passed on by a spent rule, %0d of them one cycle behind the last count, %0d spent marks", limited_hits, passed_on, passed_behind, marks);
    check(multiple > 50 && held_back > 50, "priority and qualifier cases covered");
    check(limited_hits > 50 && passed_on > 50 && passed_behind > 0, "jam limit cases covered");
    check(marks > 20, "spent mark cases covered");

    // Jam limit, cycle by cycle
    directed = 1;
    limit_rules();
    limit_behind();
    limit_no_verdict();
    limit_write();
    limit_read();
    limit_value_mask();
    limit_off();
    mark_counts();
    mark_write();
    mark_gate();
    mark_reset();
    limit_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jam_match unit test failed");
    $finish;
  end

endmodule
