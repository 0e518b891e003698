// Unit test of fcj_rate_mon: every gate at -100, 0 and +100 ppm with exact counts, a
// clock stopped inside a gate, a clock that stays stopped, a receive reset and a restart
`timescale 1ps / 1fs
module tb_fcj_rate_mon;

  localparam longint CORE_PERIOD_FS = 1000000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_rst_n_port = 1'b0;
  logic        test_mode = 1'b0;
  logic        rxa_clk = 1'b0;
  logic        rxa_rst_n_port = 1'b0;
  logic        rxb_clk = 1'b0;
  logic        rxb_rst_n_port = 1'b0;
  logic        bus_req = 1'b0;
  logic        bus_write = 1'b0;
  logic [11:0] bus_addr = 12'd0;
  logic [31:0] bus_wdata = 32'd0;
  logic [31:0] bus_rdata;

  fcj_rate_mon dut (
    .*
  );

  // Clocks; each receive clock has its own offset and can be stopped. A half period is
  // rounded to whole femtoseconds, so the expected counts use the period really driven
  // (nominal is then 2,352,942 fs, 0.35 ppm slow).
  real ppm_a = 0.0;
  real ppm_b = 0.0;
  bit  run_a = 1'b1;
  bit  run_b = 1'b1;

  function automatic longint half_period_fs(input real ppm);
    return longint'(1.0e9 / (850.0 * (1.0 + ppm * 1.0e-6)));
  endfunction

  always #500 core_clk = !core_clk;

  initial begin
    forever begin
      #(real'(half_period_fs(ppm_a)) / 1000.0);
      rxa_clk = run_a ? !rxa_clk : 1'b0;
    end
  end

  initial begin
    #(313.0);
    forever begin
      #(real'(half_period_fs(ppm_b)) / 1000.0);
      rxb_clk = run_b ? !rxb_clk : 1'b0;
    end
  end

  // Watchdog
  initial begin
    $timeformat(-9, 0, " ns", 0);
    #(80.0e9);
    $fatal(1, "FAIL: watchdog, rate_mon unit test still running at %0t", $time);
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] answer);
    @(negedge core_clk);
    bus_req = 1'b1;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = data;
    @(negedge core_clk);
    bus_req = 1'b0;
    @(negedge core_clk);
    answer = bus_rdata;
  endtask

  function automatic int gate_cycles(input int select);
    return (select == 0) ? 2352941 : (select == 1) ? 235294 : 23529;
  endfunction

  function automatic int scale(input int select);
    return (select == 0) ? 1 : (select == 1) ? 10 : 100;
  endfunction

  int select = 0;

  task automatic status(input int port, output int total, output bit missing, output bit valid);
    logic [31:0] answer;
    bus_access(1'b0, 12'(18 + 3 * port), 32'd0, answer);
    total = int'(answer[15:8]);
    missing = answer[1];
    valid = answer[0];
  endtask

  // A gate lasts G core cycles, and the receive side counts its own edges from one
  // gate-number change to the next. Both changes pass the same synchronizer, so the
  // count is the number of receive edges in a window of exactly G ns, which is G ns over
  // the receive period rounded down or up according to where the window starts against
  // the receive clock. Gates follow each other without a break, so over n gates the
  // counts add up to n G ns over the period, again rounded down or up.
  task automatic edge_range(input int gate, input int gates, input real ppm, output longint low, output longint high);
    longint window;
    longint period;
    window = longint'(gate_cycles(gate)) * gates * CORE_PERIOD_FS;
    period = 2 * half_period_fs(ppm);
    low = window / period;
    high = (window % period == 0) ? low : low + 1;
  endtask

  // Wait for the next result of a port; the offset must be the count scaled, less 1,000,000
  task automatic next_result(input int port, input int total_before, input int cycles_at_most, output longint count, output longint offset);
    int total;
    bit missing;
    bit valid;
    int waited;
    logic [31:0] ppm_word;
    logic [31:0] count_word;
    waited = 0;
    status(port, total, missing, valid);
    while (total == total_before && waited < cycles_at_most) begin
      repeat (200) @(negedge core_clk);
      waited += 203;
      status(port, total, missing, valid);
    end
    check(total == ((total_before + 1) & 255), $sformatf("port %0d: one new result (%0d after %0d)", port, total, total_before));
    check(valid && !missing, $sformatf("port %0d: valid and not missing", port));
    bus_access(1'b0, 12'(17 + 3 * port), 32'd0, ppm_word);
    bus_access(1'b0, 12'(19 + 3 * port), 32'd0, count_word);
    count = longint'(count_word);
    offset = longint'($signed(ppm_word));
    check(offset == count * scale(select) - 1000000, $sformatf("port %0d: ppm %0d from count %0d", port, offset, count));
  endtask

  // The next result of a gate during which the offset went from one value to another
  task automatic expect_between(input int port, input real ppm_from, input real ppm_to, input int total_before, input int cycles_at_most);
    longint count;
    longint offset;
    longint low_from;
    longint high_from;
    longint low_to;
    longint high_to;
    next_result(port, total_before, cycles_at_most, count, offset);
    edge_range(select, 1, ppm_from, low_from, high_from);
    edge_range(select, 1, ppm_to, low_to, high_to);
    if (low_to < low_from) low_from = low_to;
    if (high_to > high_from) high_from = high_to;
    check(count >= low_from && count <= high_from, $sformatf("port %0d from %0.1f to %0.1f ppm, gate %0d: count %0d, expected %0d to %0d", port, ppm_from, ppm_to, select, count, low_from, high_from));
    if (ppm_from == ppm_to) begin
      $display("port %0d at %0.1f ppm, gate %0d: count %0d (expected %0d to %0d), reading %0d ppm", port, ppm_to, select, count, low_from, high_from, offset);
    end else begin
      $display("port %0d from %0.1f to %0.1f ppm, gate %0d: count %0d (expected %0d to %0d), reading %0d ppm", port, ppm_from, ppm_to, select, count, low_from, high_from, offset);
    end
  endtask

  // The next result of a gate at one offset
  task automatic expect_result(input int port, input real ppm, input int total_before, input int cycles_at_most);
    expect_between(port, ppm, ppm, total_before, cycles_at_most);
  endtask

  // The receive period over ten cycles against the one the bench means to drive
  task automatic check_period(input int port, input real ppm);
    realtime first;
    realtime last;
    if (port == 0) begin
      repeat (2) @(posedge rxa_clk);
      first = $realtime;
      repeat (10) @(posedge rxa_clk);
    end else begin
      repeat (2) @(posedge rxb_clk);
      first = $realtime;
      repeat (10) @(posedge rxb_clk);
    end
    last = $realtime;
    check((last - first) * 1000.0 - 20.0 * real'(half_period_fs(ppm)) < 0.5 && 20.0 * real'(half_period_fs(ppm)) - (last - first) * 1000.0 < 0.5, $sformatf("port %0d: ten periods of %0.3f ps at %0.1f ppm", port, last - first, ppm));
  endtask

  // Both ports at steady offsets: a restart, then gates back to back, each count and the
  // running sum of counts checked against the receive edges of their windows
  task automatic measure(input int gate, input real offset_a, input real offset_b, input int gates);
    real    offset_of [2];
    int     total [2];
    longint sum [2];
    longint count;
    longint offset;
    longint low;
    longint high;
    longint sum_low;
    longint sum_high;
    longint count_low [2];
    longint count_high [2];
    longint offset_low [2];
    longint offset_high [2];
    bit     missing;
    bit     valid;
    offset_of[0] = offset_a;
    offset_of[1] = offset_b;
    ppm_a = offset_a;
    ppm_b = offset_b;
    check_period(0, offset_a);
    check_period(1, offset_b);
    set_gate(gate);
    for (int p = 0; p < 2; p++) begin
      status(p, total[p], missing, valid);
      sum[p] = 0;
      count_low[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      count_high[p] = 0;
      offset_low[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      offset_high[p] = -64'sd1000000;
    end
    for (int g = 1; g <= gates; g++) begin
      for (int p = 0; p < 2; p++) begin
        next_result(p, total[p], gate_cycles(gate) + 3000, count, offset);
        total[p] = (total[p] + 1) & 255;
        edge_range(gate, 1, offset_of[p], low, high);
        check(count >= low && count <= high, $sformatf("port %0d at %0.1f ppm, gate %0d, result %0d: count %0d, expected %0d to %0d", p, offset_of[p], gate, g, count, low, high));
        sum[p] += count;
        edge_range(gate, g, offset_of[p], sum_low, sum_high);
        check(sum[p] >= sum_low && sum[p] <= sum_high, $sformatf("port %0d at %0.1f ppm, gate %0d: %0d counts add up to %0d, expected %0d to %0d", p, offset_of[p], gate, g, sum[p], sum_low, sum_high));
        if (count < count_low[p]) count_low[p] = count;
        if (count > count_high[p]) count_high[p] = count;
        if (offset < offset_low[p]) offset_low[p] = offset;
        if (offset > offset_high[p]) offset_high[p] = offset;
      end
    end
    for (int p = 0; p < 2; p++) begin
      edge_range(gate, 1, offset_of[p], low, high);
      edge_range(gate, gates, offset_of[p], sum_low, sum_high);
      $display("port %0d at %0.1f ppm, gate %0d: %0d results, counts %0d to %0d (expected %0d to %0d), sum %0d (expected %0d to %0d), readings %0d to %0d ppm, at %0.3f ms",
               p, offset_of[p], gate, gates, count_low[p], count_high[p], low, high, sum[p], sum_low, sum_high, offset_low[p], offset_high[p], $realtime * 1.0e-9);
    end
  endtask

  task automatic set_gate(input int value);
    logic [31:0] answer;
    select = value;
    bus_access(1'b1, 12'h010, 32'(value), answer);
    check(answer == 32'd0, "a write answers 0");
    bus_access(1'b0, 12'h010, 32'd0, answer);
    check(answer == 32'(value), "RATE_CTRL reads back");
  endtask

  initial begin
    int total_a;
    int total_b;
    bit missing;
    bit valid;
    logic [31:0] answer;

    // Reset
    repeat (30) @(negedge core_clk);
    core_rst_n_port = 1'b1;
    rxa_rst_n_port = 1'b1;
    rxb_rst_n_port = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    status(0, total_a, missing, valid);
    check(total_a == 0 && !missing && !valid, "status after reset");
    bus_access(1'b0, 12'h011, 32'd0, answer);
    check(answer == 32'd0, "RATE_A_PPM resets to 0");
    bus_access(1'b0, 12'h017, 32'd0, answer);
    check(answer == 32'd0, "unmapped global address reads 0");

    // Short gates, gate 3 as gate 2, then A at -100 ppm and B at +100 ppm
    measure(3, 100.0, -100.0, 3);
    measure(2, -100.0, 100.0, 5);

    // A at 0 ppm; the gate running during the change is measured in between
    ppm_a = 0.0;
    status(0, total_a, missing, valid);
    expect_between(0, -100.0, 0.0, total_a, 30000);
    status(0, total_a, missing, valid);
    expect_result(0, ppm_a, total_a, 30000);

    // B stops for 200 ns inside a gate: that gate gives no result, and the
    // status says missing from 1,024 cycles after its end until the next result
    status(1, total_b, missing, valid);
    expect_result(1, ppm_b, total_b, 30000);
    repeat (10000) @(negedge core_clk);
    run_b = 1'b0;
    #200000;
    run_b = 1'b1;
    status(1, total_b, missing, valid);
    repeat (20000) @(negedge core_clk);
    begin
      int total_now;
      status(1, total_now, missing, valid);
      check(missing, "B missing after a gate with a stopped clock");
      check(total_now == total_b, "no result from the gate with a stopped clock");
      expect_result(1, ppm_b, total_b, 30000);
    end

    // A stops for good: missing after the time-out, the held result stays
    status(0, total_a, missing, valid);
    expect_result(0, ppm_a, total_a, 30000);
    bus_access(1'b0, 12'h013, 32'd0, answer);
    run_a = 1'b0;
    repeat (2 * 23529 + 2000) @(negedge core_clk);
    begin
      logic [31:0] count_now;
      int total_now;
      status(0, total_now, missing, valid);
      check(missing && valid && total_now == total_a + 1, "A missing with its last result held");
      bus_access(1'b0, 12'h013, 32'd0, count_now);
      check(count_now == answer, "A count held");
    end
    run_a = 1'b1;
    status(0, total_a, missing, valid);
    // The gate during which the clock returned is dropped
    repeat (23529 + 2000) @(negedge core_clk);
    status(0, total_a, missing, valid);
    expect_result(0, ppm_a, total_a, 30000);

    // Receive reset of A inside a gate: the cut gate and the first gate after
    // it are never reported, and B carries on
    status(0, total_a, missing, valid);
    expect_result(0, ppm_a, total_a, 30000);
    status(0, total_a, missing, valid);
    repeat (5000) @(negedge core_clk);
    rxa_rst_n_port = 1'b0;
    #30000;
    rxa_rst_n_port = 1'b1;
    repeat (2 * 23529 - 2000) @(negedge core_clk);
    begin
      int total_now;
      status(0, total_now, missing, valid);
      check(total_now == total_a, "no result from a gate cut by a receive reset");
      check(!missing, "a receive reset does not report the clock missing");
    end
    expect_result(0, ppm_a, total_a, 30000);

    // RATE_CTRL restarts both gates: the cut gates are dropped
    status(0, total_a, missing, valid);
    status(1, total_b, missing, valid);
    repeat (10000) @(negedge core_clk);
    set_gate(1);
    repeat (235294 - 100) @(negedge core_clk);
    begin
      int total_now;
      status(0, total_now, missing, valid);
      check(total_now == total_a, "A: no result before the first full gate after a restart");
      status(1, total_now, missing, valid);
      check(total_now == total_b, "B: no result before the first full gate after a restart");
    end
    expect_result(0, ppm_a, total_a, 3000);
    expect_result(1, ppm_b, total_b, 3000);

    // The long gates with each port at both offsets and at nominal. The first setting of
    // each runs five gates back to back: a gate one core cycle long or short moves the
    // sum of five counts by 2.1, past its rounding.
    measure(1, 100.0, -100.0, 5);
    measure(1, -100.0, 100.0, 2);
    measure(1, 0.0, 0.0, 2);
    measure(0, 100.0, -100.0, 5);
    measure(0, -100.0, 100.0, 1);
    measure(0, 0.0, 0.0, 1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rate_mon unit test failed");
    $finish;
  end

endmodule
