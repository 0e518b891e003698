// Unit test of fcj_stats: read while counting, high-word latch, clear, and the high part
// counted through 2^32 and 2^33, and from preloaded values through every carry pattern
`timescale 1ps / 1fs
module tb_fcj_stats;

  localparam int JAM_RULES = 8;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              test_mode = 1'b0;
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

  // Event stimulus: random (mode 0), a fixed fast count per counter (1) or none (2)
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
        stat_inc_a[i] = (mode == 1) ? 10'(1023 - i) : 10'd0;
        stat_inc_b[i] = (mode == 1) ? 10'(1010 - i) : 10'd0;
      end
      hit_valid = 1'b0;
    end
  end

  // Watchdog
  initial begin
    $timeformat(-9, 0, " ns", 0);
    #(40.0e9);
    $fatal(1, "FAIL: watchdog, stats unit test still running at %0t", $time);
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

  // Signed distance of a counter value past a multiple of 2^32, across the 48-bit wrap
  function automatic longint past(input logic [47:0] value, input longint boundary);
    logic [47:0] distance;
    distance = value - 48'(boundary);
    return longint'($signed(distance));
  endfunction

  function automatic longint step_of(input int d, input int i);
    return ((d == 0) ? 64'sd1023 : 64'sd1010) - longint'(i);
  endfunction

  // Each counter of a direction counts at its own rate towards the next multiple of 2^32
  // and is read in the cycle before, of or after the one in which its carry is pending
  int carries = 0;

  task automatic carry_reads(input int d, input int pass);
    for (int i = 0; i < 13; i++) begin
      longint step;
      int phase;
      longint k;
      longint boundary;
      logic [15:0] high_after;
      step = step_of(d, i);
      phase = (13 * d + i + pass) % 3;
      k = 64'sd1 - longint'(phase);
      boundary = ((longint'(model[d][i]) >> 32) + 1) << 32;
      high_after = 16'(boundary >> 32);
      while (past(model[d][i], boundary) + (k + 1) * step < 0) begin
        @(negedge core_clk);
      end
      if (past(model[d][i], boundary) + k * step >= 0) begin
        check(1'b0, $sformatf("counter %0d/%0d passed %h before its read", d, i, boundary));
      end else begin
        read_low(d, i);
        read_high(d, i);
        check(held_high == ((k <= 0) ? high_after : high_after - 16'd1), $sformatf("counter %0d/%0d read on the intended side of %h", d, i, boundary));
        carries++;
      end
    end
  endtask

  // Of two low-word reads the later one sets the high word. Reads of high words, of hit
  // counters and of an unmapped offset, and a write of STATS_CTRL without its clear bit,
  // leave it.
  task automatic relatch_sweep();
    logic [31:0] answer;
    for (int first = 0; first < 26; first++) begin
      int other;
      for (int second = 0; second < 26; second++) begin
        if (second != first) begin
          read_low(first / 13, first % 13);
          read_low(second / 13, second % 13);
          read_high(first / 13, first % 13);
        end
      end
      other = (first + 5) % 26;
      read_low(first / 13, first % 13);
      read_high(other / 13, other % 13);
      read_high(first / 13, first % 13);
      read_hits(first % 2, first % JAM_RULES);
      bus_access(1'b0, 12'h01A, 32'd0, -1, 0, answer);
      bus_access(1'b1, 12'h0FF, 32'hFFFFFFFE, -1, 0, answer);
      read_high(first / 13, first % 13);
    end
  endtask

  // The RTL has no preload path, so the bench forces the counter flops for a moment, with
  // no events arriving and no carry pending, and starts its model from the same values
  logic [47:0] preset [2][13];
  logic        preloading = 1'b0;

  for (genvar d = 0; d < 2; d++) begin : g_preload_direction
    for (genvar i = 0; i < 13; i++) begin : g_preload_counter
      always @(posedge preloading) begin
        force dut.g_direction[d].g_counter[i].low_q = preset[d][i][31:0];
        force dut.g_direction[d].g_counter[i].high_q = preset[d][i][47:32];
        force dut.g_direction[d].g_counter[i].carry_q = 1'b0;
      end

      always @(negedge preloading) begin
        release dut.g_direction[d].g_counter[i].low_q;
        release dut.g_direction[d].g_counter[i].high_q;
        release dut.g_direction[d].g_counter[i].carry_q;
      end
    end
  end

  task automatic preload();
    mode = 2;
    repeat (3) @(negedge core_clk);
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 13; i++) model[d][i] = preset[d][i];
    end
    preloading = 1'b1;
    #1;
    preloading = 1'b0;
  endtask

  // Counter n (13 d + i) a whole number of its steps plus a part of one below a carry,
  // so the counters reach their carries about 12 cycles apart in read order
  task automatic preset_below_carry(input logic [15:0] high [26]);
    for (int n = 0; n < 26; n++) begin
      longint step;
      step = step_of(n / 13, n % 13);
      preset[n / 13][n % 13] = {high[n], 32'd0} + 48'h1_0000_0000 - 48'((30 + 12 * n) * step) + 48'((97 * n) % step);
    end
  endtask

  initial begin
    logic [31:0] answer;
    logic [15:0] high [26];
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

    // Carry into the high part: every counter counts fast from zero at its own
    // rate through 2^32, then direction A through 2^33. With A's high words at 2 and
    // B's at 1, the counters stop for the re-latch reads, and B goes on through 2^33.
    bus_access(1'b1, 12'h0FF, 32'd1, -1, 0, answer);
    mode = 1;
    carry_reads(0, pass);
    carry_reads(1, pass);
    mode = 0;
    read_everything();
    mode = 1;
    carry_reads(0, pass + 1);
    mode = 2;
    relatch_sweep();
    mode = 1;
    carry_reads(1, pass + 1);
    mode = 0;
    read_everything();
    $display("counted from 0 through 2^33 at %0.3f ms: %0d carries read, %0d passed, %0d failed", $realtime * 1.0e-9, carries, passed, failed);

    // Every counter with its own high word, for re-latch reads that tell each one apart
    for (int n = 0; n < 26; n++) begin
      high[n] = 16'(16'h1234 + n * 16'h09E7);
      preset[n / 13][n % 13] = {high[n], 32'(n * 32'h0F0F1357)};
    end
    preload();
    relatch_sweep();

    // Every counter through the 48-bit wrap, then through carries that ripple 1 to 15 bits
    for (int n = 0; n < 26; n++) high[n] = 16'hFFFF;
    preset_below_carry(high);
    preload();
    mode = 1;
    carry_reads(0, pass + 2);
    carry_reads(1, pass + 2);
    mode = 0;
    read_everything();
    $display("every counter through the 48-bit wrap at %0.3f ms: %0d carries read, %0d passed, %0d failed", $realtime * 1.0e-9, carries, passed, failed);
    for (int n = 0; n < 26; n++) high[n] = 16'hFFFF >> (1 + n % 15);
    preset_below_carry(high);
    preload();
    mode = 1;
    carry_reads(0, pass);
    carry_reads(1, pass);
    mode = 0;
    read_everything();
    check(carries == 26 * 4, $sformatf("carry read on %0d of %0d counters", carries, 26 * 4));

    // Clear with the high parts set
    bus_access(1'b1, 12'h0FF, 32'd1, -1, 0, answer);
    read_everything();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "stats unit test failed");
    $finish;
  end

endmodule
