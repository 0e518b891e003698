// Unit test of fcj_stats: read while counting, high-word latch, clear, carry into the high part
`timescale 1ps / 1fs
module tb_fcj_stats;

  localparam int JAM_RULES = 8;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              bus_req = 1'b0;
  logic              bus_write = 1'b0;
  logic [11:0]       bus_addr = 12'd0;
  logic [31:0]       bus_wdata = 32'd0;
  logic [31:0]       bus_rdata;
  logic [12:0][9:0]  stat_inc_a = '0;
  logic [12:0][9:0]  stat_inc_b = '0;
  logic              hit_valid = 1'b0;
  logic              hit_dir = 1'b0;
  logic [3:0]        hit_rule = 4'd0;

  fcj_stats #(
    .JAM_RULES (JAM_RULES)
  ) dut (
    .*
  );

  always #500 core_clk = !core_clk;

  // Reference counters
  logic [47:0] model [2][13];
  logic [31:0] model_hits [2][JAM_RULES];
  bit          clear_pending = 1'b0;
  int          mode = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || clear_pending) begin
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < 13; i++) model[d][i] = 48'd0;
        for (int r = 0; r < JAM_RULES; r++) model_hits[d][r] = 32'd0;
      end
      clear_pending = 1'b0;
    end else begin
      for (int i = 0; i < 13; i++) begin
        model[0][i] = model[0][i] + 48'(stat_inc_a[i]);
        model[1][i] = model[1][i] + 48'(stat_inc_b[i]);
      end
      if (hit_valid && hit_rule < JAM_RULES) model_hits[hit_dir][hit_rule] = model_hits[hit_dir][hit_rule] + 32'd1;
    end
  end

  // Event stimulus: random, or a fixed fast count per counter for the carry test
  always @(negedge core_clk) begin
    if (mode == 0) begin
      for (int i = 0; i < 13; i++) begin
        stat_inc_a[i] = ($urandom % 2) ? 10'($urandom) : 10'd0;
        stat_inc_b[i] = ($urandom % 2) ? 10'($urandom) : 10'd0;
      end
      hit_valid = ($urandom % 3) == 0;
      hit_dir = 1'($urandom);
      hit_rule = 4'($urandom % JAM_RULES);
    end else begin
      for (int i = 0; i < 13; i++) begin
        stat_inc_a[i] = 10'(1023 - i);
        stat_inc_b[i] = 10'(1010 - i);
      end
      hit_valid = 1'b0;
    end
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

  // Bus access; snapshot is the reference value of counter (d, i) in the cycle the read samples
  logic [47:0] snapshot;
  logic [31:0] snapshot_hits;

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input int d, input int i, output logic [31:0] answer);
    bus_req = 1'b1;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = data;
    @(negedge core_clk);
    bus_req = 1'b0;
    bus_addr = 12'h555;
    bus_wdata = 32'hFFFFFFFF;
    if (write && addr == 12'h0FF && data[0]) clear_pending = 1'b1;
    if (d >= 0 && i < 13) snapshot = model[d][i];
    if (d >= 0 && i >= 100) snapshot_hits = model_hits[d][i - 100];
    check(bus_rdata == 32'd0, "bus_rdata is 0 outside the answer cycle");
    @(negedge core_clk);
    answer = bus_rdata;
    @(negedge core_clk);
  endtask

  logic [15:0] held_high;

  task automatic read_low(input int d, input int i);
    logic [31:0] answer;
    bus_access(1'b0, 12'(64 * d + 2 * i), 32'd0, d, i, answer);
    check(answer == snapshot[31:0], $sformatf("low word %0d/%0d: %h expected %h", d, i, answer, snapshot[31:0]));
    held_high = snapshot[47:32];
  endtask

  task automatic read_high(input int d, input int i);
    logic [31:0] answer;
    bus_access(1'b0, 12'(64 * d + 2 * i + 1), 32'd0, -1, 0, answer);
    check(answer == {16'd0, held_high}, $sformatf("high word %0d/%0d: %h expected %h", d, i, answer, held_high));
  endtask

  task automatic read_hits(input int d, input int r);
    logic [31:0] answer;
    bus_access(1'b0, 12'(128 + 32 * d + r), 32'd0, d, 100 + r, answer);
    check(answer == snapshot_hits, $sformatf("hit counter %0d/%0d: %h expected %h", d, r, answer, snapshot_hits));
  endtask

  task automatic read_everything();
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 13; i++) begin
        read_low(d, i);
        repeat ($urandom % 3) @(negedge core_clk);
        read_high(d, i);
      end
      for (int r = 0; r < JAM_RULES; r++) read_hits(d, r);
    end
  endtask

  initial begin
    logic [31:0] answer;
    int wraps;
    int pass;

    pass = 0;
    void'($value$plusargs("pass=%d", pass));

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);

    // Reads while every counter counts
    repeat (5) begin
      repeat ($urandom % 500) @(negedge core_clk);
      read_everything();
    end

    // One holding register: the high word follows the last low word read
    read_low(0, 3);
    read_low(1, 9);
    read_high(0, 3);

    // STATS_CTRL bit 0 clear while events arrive, then bit 0 clear-free write
    bus_access(1'b1, 12'h0FF, 32'd1, -1, 0, answer);
    check(answer == 32'd0, "a write answers 0");
    read_everything();
    repeat (300) @(negedge core_clk);
    bus_access(1'b1, 12'h0FF, 32'hFFFFFFFE, -1, 0, answer);
    read_everything();
    bus_access(1'b0, 12'h0FF, 32'd0, -1, 0, answer);
    check(answer == 32'd0, "STATS_CTRL reads 0");
    bus_access(1'b0, 12'h01A, 32'd0, -1, 0, answer);
    check(answer == 32'd0, "unmapped offset reads 0");

    // Carry into the high part: every counter counts fast from zero at its
    // own rate, and each is read in the cycle before, of or after the one in
    // which its carry is pending
    bus_access(1'b1, 12'h0FF, 32'd1, -1, 0, answer);
    mode = 1;
    wraps = 0;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 13; i++) begin
        longint step;
        longint k;
        step = (d == 0) ? 1023 - i : 1010 - i;
        k = -(((13 * d + i + pass) % 3) - 1);
        while (!((longint'(model[d][i]) + (k + 1) * step >= 64'h1_0000_0000) && (longint'(model[d][i]) + k * step < 64'h1_0000_0000))) begin
          @(negedge core_clk);
        end
        read_low(d, i);
        read_high(d, i);
        check(held_high == ((k <= 0) ? 16'd1 : 16'd0), "model wrap timing");
        wraps++;
      end
    end
    check(wraps == 26, $sformatf("carry read on %0d of 26 counters", wraps));
    mode = 0;
    read_everything();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "stats unit test failed");
    $finish;
  end

endmodule
