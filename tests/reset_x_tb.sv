// Four-state check that the lane's outputs are known once its resets have acted
module reset_x_tb;

  timeunit 1ns;
  timeprecision 10fs;

  // Minimum reset lengths from the specification's reset table (ns)
  localparam real CORE_RST_MIN = 100.0;
  localparam real RX_RST_MIN = 20.0;
  localparam real TX_RST_MIN = 20.0;
  localparam real CFG_RST_MIN = 100.0;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 2.3527;
  localparam real TX_PERIOD = 2.3529;
  localparam real CFG_PERIOD = 20.0;

  localparam bit [31:0] ID_VALUE = 32'h46434A31;
  localparam int MIN_SAMPLES = 100;

  // Clocks, each with its own phase
  logic core_clk = 0;
  logic rxa_clk = 0;
  logic rxb_clk = 0;
  logic tx_clk = 0;
  logic cfg_clk = 0;

  initial begin
    #0.37;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.5;
    forever #(RX_PERIOD / 2.0) rxa_clk = ~rxa_clk;
  end

  initial begin
    #1.4;
    forever #(RX_PERIOD / 2.0) rxb_clk = ~rxb_clk;
  end

  initial begin
    #0.81;
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Ports
  logic core_rst_n = 0;
  logic rxa_rst_n = 0;
  logic rxb_rst_n = 0;
  logic tx_rst_n = 0;
  logic cfg_rst_n = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [131:0] txa_data;
  logic [131:0] txb_data;
  logic txa_cw;
  logic txb_cw;
  logic [7:0] trig_out;
  logic [15:0] scan_out;

  fcj_lane dut (
    .rxa_clk(rxa_clk), .rxa_rst_n(rxa_rst_n), .rxa_data(132'd0), .rxa_valid(1'b0), .rxa_cw(1'b0),
    .txb_data(txb_data), .txb_cw(txb_cw), .txb_ready(1'b1),
    .rxb_clk(rxb_clk), .rxb_rst_n(rxb_rst_n), .rxb_data(132'd0), .rxb_valid(1'b0), .rxb_cw(1'b0),
    .txa_data(txa_data), .txa_cw(txa_cw), .txa_ready(1'b1),
    .trig_in(8'd0), .trig_out(trig_out),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Output checks, in the middle of each output's clock cycle
  bit checking = 0;
  int errors = 0;
  int samples_tx = 0;
  int samples_core = 0;
  int samples_cfg = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $error("%s", text);
  endtask

  task automatic unknown(string name, string value);
    fail($sformatf("%s unknown at %0.3f ns: %s", name, $realtime, value));
  endtask

  always @(negedge tx_clk) begin
    if (checking) begin
      samples_tx++;
      if ($isunknown(txa_cw)) unknown("txa_cw", $sformatf("%b", txa_cw));
      if ($isunknown(txb_cw)) unknown("txb_cw", $sformatf("%b", txb_cw));
      if ($isunknown(txa_data)) unknown("txa_data", $sformatf("%h", txa_data));
      if ($isunknown(txb_data)) unknown("txb_data", $sformatf("%h", txb_data));
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples_core++;
      if ($isunknown(trig_out)) unknown("trig_out", $sformatf("%b", trig_out));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      samples_cfg++;
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(reg_rdata)) unknown("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // Register read through the four-phase handshake
  task automatic read_register(input bit [15:0] address, output logic [31:0] data);
    int cycles;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_write = 0;
    reg_req = 1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    if (reg_ack !== 1'b1) fail($sformatf("read of %04h: no acknowledge", address));
    data = reg_rdata;
    reg_req = 0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 100);
    if (reg_ack !== 1'b0) fail($sformatf("read of %04h: acknowledge stays high", address));
    $display("read %04h: %h", address, data);
  endtask

  task automatic pulse(string name, real width);
    $display("%0.1f ns: %s low for %0.1f ns", $realtime, name, width);
    case (name)
      "core_rst_n": core_rst_n = 0;
      "rxa_rst_n": rxa_rst_n = 0;
      "rxb_rst_n": rxb_rst_n = 0;
      "tx_rst_n": tx_rst_n = 0;
      "cfg_rst_n": cfg_rst_n = 0;
      default: $fatal(1, "no reset port %s", name);
    endcase
    #(width);
    case (name)
      "core_rst_n": core_rst_n = 1;
      "rxa_rst_n": rxa_rst_n = 1;
      "rxb_rst_n": rxb_rst_n = 1;
      "tx_rst_n": tx_rst_n = 1;
      "cfg_rst_n": cfg_rst_n = 1;
      default: ;
    endcase
  endtask

  initial begin : watchdog
    #20000;
    $fatal(1, "XCHECK FAIL: watchdog at %0.1f ns", $realtime);
  end

  initial begin : steps
    logic [31:0] value;

    // Power-up: every reset from time 0 for its minimum length only
    fork
      begin #(RX_RST_MIN); rxa_rst_n = 1; end
      begin #(RX_RST_MIN); rxb_rst_n = 1; end
      begin #(TX_RST_MIN); tx_rst_n = 1; end
      begin #(CORE_RST_MIN); core_rst_n = 1; end
      begin #(CFG_RST_MIN); cfg_rst_n = 1; end
    join
    $display("%0.1f ns: every reset released", $realtime);
    checking = 1;

    // Both links stay down, so the directions flush and their gates close.
    #2000;
    read_register(16'h0000, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h, not %h", value, ID_VALUE));
    read_register(16'h0003, value);
    read_register(16'h1002, value);
    read_register(16'h2002, value);
    read_register(16'h3FFF, value);
    read_register(16'h4000, value);

    // Each reset alone at its minimum length, with the rest of the lane running
    pulse("core_rst_n", CORE_RST_MIN);
    #1000;
    pulse("rxa_rst_n", RX_RST_MIN);
    #500;
    pulse("rxb_rst_n", RX_RST_MIN);
    #500;
    pulse("tx_rst_n", TX_RST_MIN);
    #500;
    pulse("cfg_rst_n", CFG_RST_MIN);
    #1000;
    read_register(16'h0000, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h after the resets, not %h", value, ID_VALUE));
    #200;
    checking = 0;

    $display("samples: %0d tx, %0d core, %0d cfg; %0d unknown", samples_tx, samples_core, samples_cfg, errors);
    if (samples_tx < MIN_SAMPLES || samples_core < MIN_SAMPLES || samples_cfg < MIN_SAMPLES)
      fail("too few samples: a clock did not run");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
