// Unit testbench of the underflow counts around link loss and resets, on the whole lane
`timescale 1ns / 1ps
module tb_fcj_lane_underflow;

  localparam logic [65:0] IDLE_BLOCK = {8'h00, 24'hB5B595, 24'hB5B595, 8'h1E, 2'b01};
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] DIR_STATUS_A = 16'h1002;
  localparam logic [15:0] DIR_STATUS_B = 16'h2002;
  localparam logic [15:0] UNDERFLOW_A = 16'h4012;
  localparam logic [15:0] UNDERFLOW_B = 16'h4052;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [1:0]   rx_clk = 2'b00;
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [1:0]   rx_rst_n = 2'b00;
  logic [131:0] rx_data [2];
  logic [1:0]   rx_valid = 2'b00;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [131:0] txa_data;
  logic [131:0] txb_data;
  logic         txa_cw;
  logic         txb_cw;
  logic [7:0]   trig_out;
  logic [15:0]  scan_out;

  fcj_lane dut (
    .rxa_clk(rx_clk[0]), .rxa_rst_n(rx_rst_n[0]), .rxa_data(rx_data[0]), .rxa_valid(rx_valid[0]), .rxa_cw(1'b0),
    .txb_data(txb_data), .txb_cw(txb_cw), .txb_ready(1'b1),
    .rxb_clk(rx_clk[1]), .rxb_rst_n(rx_rst_n[1]), .rxb_data(rx_data[1]), .rxb_valid(rx_valid[1]), .rxb_cw(1'b0),
    .txa_data(txa_data), .txa_cw(txa_cw), .txa_ready(1'b1),
    .trig_in(8'd0), .trig_out(trig_out),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Clocks, the receive clocks stoppable
  bit [1:0] rx_running = 2'b11;

  always #0.5 core_clk = ~core_clk;
  always #1.17645 tx_clk = ~tx_clk;
  always #10 cfg_clk = ~cfg_clk;

  for (genvar d = 0; d < 2; d++) begin : g_rx
    logic [57:0] history = '0;

    always begin
      #(1.17635 + 0.013 * d);
      if (rx_running[d]) begin
        rx_clk[d] = ~rx_clk[d];
      end
    end

    // Scrambled IDLE pairs, changed after the rising edge
    always @(negedge rx_clk[d]) begin
      logic [185:0] bits;
      logic [127:0] payload;
      payload = {IDLE_BLOCK[65:2], IDLE_BLOCK[65:2]};
      bits[57:0] = history;
      for (int i = 0; i < 128; i++) begin
        bits[58 + i] = payload[i] ^ bits[19 + i] ^ bits[i];
      end
      history = bits[185:128];
      rx_data[d] <= {bits[185:122], 2'b01, bits[121:58], 2'b01};
    end
  end

  int errors = 0;

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    @(posedge cfg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    wait (reg_ack);
    @(posedge cfg_clk);
    value = reg_rdata;
    reg_req <= 1'b0;
    wait (!reg_ack);
  endtask

  task automatic expect_underflows(string step, int expected_a, int expected_b);
    logic [31:0] a;
    logic [31:0] b;
    reg_read(UNDERFLOW_A, a);
    reg_read(UNDERFLOW_B, b);
    $display("%-52s underflows A %0d, B %0d", step, a, b);
    if (a != expected_a || b != expected_b) begin
      $error("%s: underflows A %0d, B %0d, expected %0d and %0d", step, a, b, expected_a, expected_b);
      errors++;
    end
  endtask

  // Both directions' gates shut, polled through the ungated STATUS register
  task automatic wait_gates_shut(logic [1:0] directions);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, value);
      polls++;
    end while (((value[3:2] & directions) != 2'b00) && polls < 200);
    if (polls >= 200) begin
      $error("gates %b still open", value[3:2] & directions);
      errors++;
    end
  endtask

  task automatic wait_links_up();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, value);
      polls++;
    end while (value[1:0] != 2'b11 && polls < 200);
    if (polls >= 200) begin
      $error("links not up: STATUS %h", value);
      errors++;
    end
  endtask

  task automatic register_accesses();
    logic [31:0] value;
    repeat (4) begin
      reg_read(DIR_STATUS_A, value);
      reg_read(DIR_STATUS_B, value);
    end
    #500;
  endtask

  task automatic transmit_reset();
    tx_rst_n = 1'b0;
    #20;
    tx_rst_n = 1'b1;
    #1000;
  endtask

  initial begin
    #200us;
    $fatal(1, "FAIL: timeout");
  end

  initial begin
    #150;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 2'b11;
    #100;
    rx_valid = 2'b11;
    wait_links_up();
    #3000;
    expect_underflows("links up", 0, 0);

    // Link A lost by a stopped clock, link B by valid dropped, traffic flowing
    rx_running[0] = 1'b0;
    wait_gates_shut(2'b01);
    expect_underflows("link A lost, its gate shut", 1, 0);
    rx_valid[1] = 1'b0;
    wait_gates_shut(2'b10);
    expect_underflows("link B lost, its gate shut", 1, 1);
    register_accesses();
    wait_gates_shut(2'b11);
    expect_underflows("direction registers read with the links down", 1, 1);
    transmit_reset();
    wait_gates_shut(2'b11);
    expect_underflows("transmit reset with the links down", 1, 1);
    register_accesses();
    wait_gates_shut(2'b11);
    expect_underflows("direction registers read again", 1, 1);

    // Both links back, a transmit reset in traffic, then both lost again
    rx_running[0] = 1'b1;
    rx_valid[1] = 1'b1;
    wait_links_up();
    #3000;
    expect_underflows("links back", 1, 1);
    transmit_reset();
    #2000;
    expect_underflows("transmit reset in traffic", 1, 1);
    rx_valid[0] = 1'b0;
    rx_running[1] = 1'b0;
    wait_gates_shut(2'b11);
    expect_underflows("both links lost, gates shut", 2, 2);
    transmit_reset();
    register_accesses();
    wait_gates_shut(2'b11);
    expect_underflows("transmit reset and reads with the links down", 2, 2);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
