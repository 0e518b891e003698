// Register port crossing. The cfg side registers the pins, holds a new
// request's fields and raises a request level that the core side sees through
// a synchronizer. The core answers with an acknowledge level and held read
// data, which come back the same way. Both sides take one reset made from both
// reset ports, so neither answers while the other is in reset.
module fcj_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_port,
  input  logic        core_clk,
  input  logic        core_rst_n_port,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        port_rst_n,
  output logic        port_req,
  output logic        port_write,
  output logic [15:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  logic        arst_n;
  logic        cfg_side_rst_n;

  logic        req_pin_q;
  logic        write_pin_q;
  logic [15:0] addr_pin_q;
  logic [31:0] wdata_pin_q;

  logic        request_q;
  logic        ack_seen;
  logic        start;
  logic        done;

  // Carried reset, both sides
  assign arst_n = cfg_rst_n_port && core_rst_n_port;

  fcj_reset_sync u_rst_cfg (
    .clk       (cfg_clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_side_rst_n)
  );

  fcj_reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // Pin registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_side_rst_n) begin
      req_pin_q <= 1'b0;
    end else begin
      req_pin_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_pin_q <= reg_write;
    addr_pin_q <= reg_addr;
    wdata_pin_q <= reg_wdata;
  end

  // Request level and held fields
  assign start = req_pin_q && !reg_ack && !request_q && !ack_seen;
  assign done = request_q && ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_side_rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      port_write <= write_pin_q;
      port_addr <= addr_pin_q;
      port_wdata <= wdata_pin_q;
    end
  end

  fcj_sync u_sync_req (
    .clk (core_clk),
    .d   (request_q),
    .q   (port_req)
  );

  // Acknowledge and read data at the pins
  fcj_sync u_sync_ack (
    .clk (cfg_clk),
    .d   (port_ack),
    .q   (ack_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_side_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (done) begin
        reg_ack <= 1'b1;
        reg_rdata <= port_rdata;
      end else if (!req_pin_q) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
