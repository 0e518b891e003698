// Unit testbench of the receive elastic buffer: pairs kept and dropped around a link loss
`timescale 1ns / 1ps
module tb_fcj_rx_eb;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst_n_port = 1'b0;
  logic         core_rst_n_port = 1'b0;
  logic [131:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_cw = 1'b0;
  logic         rx_activity_toggle;
  logic         drop = 1'b0;
  logic         skip = 1'b0;
  logic         out_valid;
  logic [65:0]  out_block;
  logic         out_cw;
  logic         in_reset;

  fcj_rx_eb dut (
    .rx_clk             (rx_clk),
    .rx_rst_n_port      (rx_rst_n_port),
    .core_rst_n_port    (core_rst_n_port),
    .test_mode          (1'b0),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_cw              (rx_cw),
    .rx_activity_toggle (rx_activity_toggle),
    .core_clk           (core_clk),
    .drop               (drop),
    .skip               (skip),
    .out_valid          (out_valid),
    .out_block          (out_block),
    .out_cw             (out_cw),
    .in_reset           (in_reset)
  );

  bit rx_running = 1'b1;

  always #0.5 core_clk = ~core_clk;

  always begin
    #1.17635;
    if (rx_running) begin
      rx_clk = ~rx_clk;
    end
  end

  int errors = 0;
  int next_pair = 0;
  int pairs_read [$];

  // Pair n carries n in both blocks
  always @(negedge rx_clk) begin
    rx_data <= {32'd0, next_pair[31:0], 2'b00, 32'd0, next_pair[31:0], 2'b00};
  end

  always @(posedge rx_clk) begin
    if (rx_valid) begin
      next_pair <= next_pair + 1;
    end
  end

  always @(posedge core_clk) begin
    if (out_valid && (pairs_read.size() == 0 || pairs_read[$] != int'(out_block[33:2]))) begin
      pairs_read.push_back(int'(out_block[33:2]));
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // The link loss as the direction gives it: the skip with the flush
  // request, then 6 cycles of drop
  task automatic link_loss();
    @(negedge core_clk);
    skip = 1'b1;
    @(negedge core_clk);
    skip = 1'b0;
    drop = 1'b1;
    wait_core(6);
    drop = 1'b0;
  endtask

  // Valid pairs from the next falling edge on, and the number of the first
  task automatic send(int count, output int first);
    @(negedge rx_clk);
    #0.1;
    first = next_pair;
    rx_valid = 1'b1;
    repeat (count) @(negedge rx_clk);
    #0.1;
    rx_valid = 1'b0;
  endtask

  // The pairs read after mark must be exactly first to first + count - 1
  task automatic expect_pairs(string name, int mark, int first, int count);
    int got_first;
    got_first = (pairs_read.size() > mark) ? pairs_read[mark] : -1;
    if (got_first != first) begin
      $error("%s: first pair read after the link loss is %0d, expected %0d", name, got_first, first);
      errors++;
    end else if (pairs_read.size() - mark != count || pairs_read[$] != first + count - 1) begin
      $error("%s: pairs %0d to %0d not all read", name, first, first + count - 1);
      errors++;
    end
    $display("%-36s first pair read %0d, pairs %0d to %0d sent", name, got_first, first, first + count - 1);
  endtask

  initial begin
    #20us;
    $fatal(1, "FAIL: timeout");
  end

  initial begin
    int first;
    int stale;
    int mark;
    wait_core(20);
    core_rst_n_port = 1'b1;
    rx_rst_n_port = 1'b1;
    wait_core(20);
    send(40, first);
    wait_core(40);

    // Clock stopped with a valid pair at the pins: that pair is dropped
    send(10, first);
    stale = next_pair;
    rx_valid = 1'b1;
    @(posedge rx_clk);
    #0.1;
    rx_running = 1'b0;
    rx_valid = 1'b0;
    wait_core(70);
    link_loss();
    mark = pairs_read.size();
    wait_core(20);
    rx_running = 1'b1;
    send(20, first);
    wait_core(40);
    if (pairs_read.find(x) with (x == stale).size() != 0) begin
      $error("clock stopped: the pair left at the pins (%0d) was read", stale);
      errors++;
    end
    expect_pairs("clock stopped, pair at the pins", mark, first, 20);

    // Clock stopped after valid went low: nothing is left to drop
    send(10, first);
    wait_core(10);
    rx_running = 1'b0;
    wait_core(70);
    link_loss();
    mark = pairs_read.size();
    wait_core(20);
    rx_running = 1'b1;
    send(20, first);
    wait_core(40);
    expect_pairs("clock stopped, no pair at the pins", mark, first, 20);

    // Valid dropped with the clock running
    send(10, first);
    wait_core(70);
    link_loss();
    mark = pairs_read.size();
    wait_core(20);
    send(20, first);
    wait_core(40);
    expect_pairs("valid dropped", mark, first, 20);

    // A receive reset that takes the link down, with the link loss after the
    // core side has left its reset
    send(10, first);
    wait_core(10);
    rx_rst_n_port = 1'b0;
    wait_core(40);
    rx_rst_n_port = 1'b1;
    wait_core(30);
    link_loss();
    mark = pairs_read.size();
    wait_core(20);
    send(20, first);
    wait_core(40);
    expect_pairs("receive reset, then the link loss", mark, first, 20);

    // Clock stopped with a pair at the pins, the link loss, then a receive
    // reset while the clock is stopped: the reset clears the pair and the drop
    send(10, first);
    stale = next_pair;
    rx_valid = 1'b1;
    @(posedge rx_clk);
    #0.1;
    rx_running = 1'b0;
    rx_valid = 1'b0;
    wait_core(70);
    link_loss();
    mark = pairs_read.size();
    wait_core(10);
    rx_rst_n_port = 1'b0;
    wait_core(30);
    rx_rst_n_port = 1'b1;
    wait_core(10);
    rx_running = 1'b1;
    wait_core(30);
    send(20, first);
    wait_core(40);
    if (pairs_read.find(x) with (x == stale).size() != 0) begin
      $error("clock stopped and reset: the pair left at the pins (%0d) was read", stale);
      errors++;
    end
    expect_pairs("clock stopped, then a receive reset", mark, first, 20);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
