// Shift of a random pattern through the sixteen scan chains of the stitched netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 256;
  localparam real SHIFT_PERIOD = 10.0;

  // Every clock at the shift period
  logic shift_clk = 0;
  initial forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fcj_lane dut (
    .rxa_clk(shift_clk), .rxa_rst_n(1'b1), .rxa_data(132'd0), .rxa_valid(1'b0), .rxa_cw(1'b0),
    .txb_data(), .txb_cw(), .txb_ready(1'b1),
    .rxb_clk(shift_clk), .rxb_rst_n(1'b1), .rxb_data(132'd0), .rxb_valid(1'b0), .rxb_cw(1'b0),
    .txa_data(), .txa_cw(), .txa_ready(1'b1),
    .trig_in(8'd0), .trig_out(),
    .cfg_clk(shift_clk), .cfg_rst_n(1'b1), .reg_req(1'b0), .reg_write(1'b0),
    .reg_addr(16'd0), .reg_wdata(32'd0), .reg_rdata(), .reg_ack(),
    .core_clk(shift_clk), .core_rst_n(1'b1), .tx_clk(shift_clk), .tx_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length[CHAINS];
  bit invert[CHAINS];
  bit pattern[CHAINS][$];
  int compared[CHAINS];
  int wrong[CHAINS];
  int longest = 0;
  int errors = 0;

  // Chain lengths and output polarity come from the netlist trace, as plusargs.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value))
        $fatal(1, "SCAN FAIL: no length or inversion given for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] < 1) $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  initial begin : watchdog
    #2;
    #((longest + EXTRA_BITS + 10) * SHIFT_PERIOD);
    $fatal(1, "SCAN FAIL: watchdog at %0.1f ns", $realtime);
  end

  // Bit n goes in before rising edge n and is due at scan_out after edge n + length - 1.
  initial begin : shift
    int cycle;
    logic expected;
    #1;
    for (cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            errors++;
            if (wrong[chain] <= 3)
              $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
      if (compared[chain] < EXTRA_BITS) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
