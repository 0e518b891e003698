// Unit test of fcj_rate_mon: receive clocks at -100, 0 and +100 ppm, a clock
// stopped inside a gate, a clock that stays stopped, a receive reset and a restart
`timescale 1ps / 1fs
module tb_fcj_rate_mon;

  localparam real NOMINAL_PERIOD = 1.0e6 / 425.0;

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

  // Clocks; each receive clock has its own offset and can be stopped
  real ppm_a = 0.0;
  real ppm_b = 0.0;
  bit  run_a = 1'b1;
  bit  run_b = 1'b1;

  always #500 core_clk = !core_clk;

  initial begin
    forever begin
      #(NOMINAL_PERIOD / (2.0 * (1.0 + ppm_a * 1.0e-6)));
      rxa_clk = run_a ? !rxa_clk : 1'b0;
    end
  end

  initial begin
    #(313.0);
    forever begin
      #(NOMINAL_PERIOD / (2.0 * (1.0 + ppm_b * 1.0e-6)));
      rxb_clk = run_b ? !rxb_clk : 1'b0;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t ps: %s", $time, what);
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

  // Wait for the next valid result of a port, then check it against the clock offset
  task automatic expect_result(input int port, input real ppm, input int total_before, input int cycles_at_most);
    int total;
    bit missing;
    bit valid;
    int waited;
    logic [31:0] ppm_word;
    logic [31:0] count_word;
    real exact;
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
    exact = real'(gate_cycles(select)) * 0.425 * (1.0 + ppm * 1.0e-6);
    check(($signed(ppm_word) == int'(count_word) * scale(select) - 1000000), $sformatf("port %0d: ppm %0d from count %0d", port, $signed(ppm_word), count_word));
    check((real'(count_word) - exact < 1.5) && (exact - real'(count_word) < 1.5), $sformatf("port %0d: count %0d, expected %f", port, count_word, exact));
    $display("port %0d at %0.1f ppm, gate %0d: count %0d, reading %0d ppm", port, ppm, select, count_word, $signed(ppm_word));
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

    // Short gates, A at -100 ppm and B at +100 ppm
    ppm_a = -100.0;
    ppm_b = 100.0;
    set_gate(2);
    for (int g = 0; g < 3; g++) begin
      status(0, total_a, missing, valid);
      status(1, total_b, missing, valid);
      expect_result(0, ppm_a, total_a, 30000);
      expect_result(1, ppm_b, total_b, 3000);
    end

    // A at 0 ppm; the gate running during the change is measured in between
    ppm_a = 0.0;
    status(0, total_a, missing, valid);
    expect_result(0, -50.0, total_a, 30000);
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

    // Longest gate, once
    if ($test$plusargs("long")) begin
      set_gate(0);
      status(0, total_a, missing, valid);
      status(1, total_b, missing, valid);
      expect_result(0, ppm_a, total_a, 2400000);
      expect_result(1, ppm_b, total_b, 3000);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rate_mon unit test failed");
    $finish;
  end

endmodule
