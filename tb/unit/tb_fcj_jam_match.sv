// Unit test of fcj_jam_match: rule registers, priority, masks, qualifier, round robin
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

  fcj_jam_match #(
    .JAM_RULES (JAM_RULES)
  ) dut (
    .*
  );

  always #500 core_clk = !core_clk;

  // Reference copy of the rules
  logic [191:0] rule_value [JAM_RULES];
  logic [191:0] rule_mask [JAM_RULES];
  logic [15:0]  rule_action [JAM_RULES];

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

  task automatic write_rule(input int r, input logic [191:0] value, input logic [191:0] mask, input logic [15:0] action);
    logic [31:0] answer;
    for (int w = 0; w < 6; w++) begin
      bus_access(1'b1, 12'(32 * r + w), value[32*w +: 32], answer);
      check(answer == 32'd0, "a write answers 0");
      bus_access(1'b1, 12'(32 * r + 8 + w), mask[32*w +: 32], answer);
    end
    bus_access(1'b1, 12'(32 * r + 16), {16'd0, action}, answer);
    rule_value[r] = value;
    rule_mask[r] = mask;
    rule_action[r] = action & 16'hF7F7;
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

  function automatic logic [11:0] expected(input logic [191:0] header, input bit dir_b, input logic [7:0] trig);
    classify(header, dir_b, trig);
    for (int r = 0; r < JAM_RULES; r++) begin
      logic [15:0] a;
      a = rule_action[r];
      if (a[8] && (dir_b ? a[10] : a[9]) && (((header ^ rule_value[r]) & rule_mask[r]) == '0) && (!a[15] || trig[a[14:12]])) begin
        return {1'b1, 4'(r), a[2:0], a[7:4]};
      end
    end
    return 12'd0;
  endfunction

  // Verdict scoreboard per direction
  logic [15:0] pending_a [$];
  logic [15:0] pending_b [$];
  int verdicts = 0;
  int hits = 0;
  int first_b = 0;
  int first_a = 0;

  always @(negedge core_clk) begin
    if (vrd_a_valid) begin
      logic [15:0] e;
      if (pending_a.size() == 0) begin
        check(1'b0, "unexpected verdict A");
      end else begin
        e = pending_a.pop_front();
        check({vrd_a_tag, vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count} == e, $sformatf("verdict A %h expected %h", {vrd_a_tag, vrd_a_hit, vrd_a_rule, vrd_a_action, vrd_a_count}, e));
      end
      verdicts++;
    end
    if (vrd_b_valid) begin
      logic [15:0] e;
      if (pending_b.size() == 0) begin
        check(1'b0, "unexpected verdict B");
      end else begin
        e = pending_b.pop_front();
        check({vrd_b_tag, vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count} == e, $sformatf("verdict B %h expected %h", {vrd_b_tag, vrd_b_hit, vrd_b_rule, vrd_b_action, vrd_b_count}, e));
      end
      verdicts++;
    end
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

  initial begin
    logic [31:0] answer;
    logic [191:0] value;
    logic [191:0] mask;
    int first_cycle;

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Reset state and MATCH_INFO
    bus_access(1'b0, 12'hFFF, 32'd0, answer);
    check(answer == JAM_RULES, "MATCH_INFO");
    bus_access(1'b0, 12'h010, 32'd0, answer);
    check(answer == 32'd0, "ACTION resets to 0");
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
      write_rule(r, value, mask, 16'(($urandom & 16'hFFFF) & ~16'h0100));
    end
    for (int r = 0; r < JAM_RULES; r++) begin
      for (int w = 0; w < 6; w++) begin
        bus_access(1'b0, 12'(32 * r + w), 32'd0, answer);
        check(answer == rule_value[r][32*w +: 32], $sformatf("VALUE%0d of rule %0d", w, r));
        bus_access(1'b0, 12'(32 * r + 8 + w), 32'd0, answer);
        check(answer == rule_mask[r][32*w +: 32], $sformatf("MASK%0d of rule %0d", w, r));
      end
      bus_access(1'b0, 12'(32 * r + 16), 32'd0, answer);
      check(answer == {16'd0, rule_action[r]}, $sformatf("ACTION of rule %0d", r));
    end

    // Directed rules: word 0 exact on rule 1, a byte of word 5 on rule 3 (A only),
    // everything on rule 5 behind trig_in bit 6, everything on rule 7 (B only)
    write_rule(0, '0, '0, 16'h0000);
    write_rule(1, {160'd0, 32'hAABBCCDD}, {160'd0, 32'hFFFFFFFF}, 16'h0731);
    write_rule(2, '0, '0, 16'h0000);
    write_rule(3, {32'h00000011, 160'd0}, {32'h000000FF, 160'd0}, 16'h0222);
    write_rule(4, '0, '0, 16'h0000);
    write_rule(5, '0, '0, 16'hE774);
    write_rule(6, '0, '0, 16'h0000);
    write_rule(7, '0, '0, 16'h0595);

    // One header from A: latency and priority
    trig_in_q = 8'h40;
    @(negedge core_clk);
    hdr_a_valid = 1'b1;
    hdr_a_tag = 4'd2;
    hdr_a_data = {32'h12345611, 128'd0, 32'hAABBCCDD};
    pending_a.push_back({4'd2, expected(hdr_a_data, 1'b0, trig_in_q)});
    check(expected(hdr_a_data, 1'b0, trig_in_q) == {1'b1, 4'd1, 3'd1, 4'd3}, "model: rule 1 wins over 3 and 5");
    first_cycle = cycle;
    @(negedge core_clk);
    hdr_a_valid = 1'b0;
    while (!vrd_a_valid) @(negedge core_clk);
    check(cycle - first_cycle == 4, $sformatf("verdict latency %0d cycles", cycle - first_cycle));
    repeat (4) @(negedge core_clk);

    // Random rounds. Headers from A and B may arrive in the same cycle or one
    // apart; the qualifier input changes only between rounds.
    for (int round = 0; round < ROUNDS; round++) begin
      int gap;
      bit send_a;
      bit send_b;
      if ((round % 200) == 0) begin
        for (int r = 0; r < JAM_RULES; r++) begin
          for (int w = 0; w < 6; w++) begin
            value[32*w +: 32] = $urandom;
            if ((round / 200) % 2 == 0) mask[32*w +: 32] = ($urandom % 3 == 0) ? 32'd0 : ($urandom & $urandom & $urandom);
            else mask[32*w +: 32] = ($urandom % 3 != 0) ? 32'd0 : ($urandom & $urandom & $urandom & $urandom);
          end
          write_rule(r, value, mask, 16'($urandom) | 16'h0100);
        end
      end
      trig_in_q = 8'($urandom);
      send_a = ($urandom % 4) != 0;
      send_b = ($urandom % 4) != 0;
      gap = $urandom % 3;
      @(negedge core_clk);
      if (send_a) begin
        hdr_a_valid = 1'b1;
        hdr_a_tag = 4'($urandom);
        hdr_a_data = random_header(($urandom % 5 == 0) ? -1 : int'($urandom % JAM_RULES));
        pending_a.push_back({hdr_a_tag, expected(hdr_a_data, 1'b0, trig_in_q)});
      end
      if (send_b && gap == 0) begin
        hdr_b_valid = 1'b1;
        hdr_b_tag = 4'($urandom);
        hdr_b_data = random_header(($urandom % 5 == 0) ? -1 : int'($urandom % JAM_RULES));
        pending_b.push_back({hdr_b_tag, expected(hdr_b_data, 1'b1, trig_in_q)});
      end
      @(negedge core_clk);
      hdr_a_valid = 1'b0;
      hdr_b_valid = 1'b0;
      if (send_b && gap != 0) begin
        repeat (gap - 1) @(negedge core_clk);
        hdr_b_valid = 1'b1;
        hdr_b_tag = 4'($urandom);
        hdr_b_data = random_header(($urandom % 5 == 0) ? -1 : int'($urandom % JAM_RULES));
        pending_b.push_back({hdr_b_tag, expected(hdr_b_data, 1'b1, trig_in_q)});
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
      hdr_a_valid = 1'b1;
      hdr_b_valid = 1'b1;
      hdr_a_tag = 4'd0;
      hdr_b_tag = 4'd1;
      hdr_a_data = random_header(-1);
      hdr_b_data = random_header(-1);
      pending_a.push_back({4'd0, expected(hdr_a_data, 1'b0, trig_in_q)});
      pending_b.push_back({4'd1, expected(hdr_b_data, 1'b1, trig_in_q)});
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
    check(multiple > 50 && held_back > 50, "priority and qualifier cases covered");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jam_match unit test failed");
    $finish;
  end

endmodule
