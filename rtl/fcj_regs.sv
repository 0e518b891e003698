// Core side of the register port. It takes a synchronized request, opens the
// addressed region's clock gate, issues one bus request once the gate has
// been open for two cycles and collects the answer through a registered read
// tree a fixed number of cycles later. The global registers answer on the
// same bus timing as the regions, so every access takes the same path. The
// bus, the global registers and the read tree load only during an access, so
// they sit behind three clock gates that an access or a reset opens.
module fcj_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,

  input  logic        port_req,
  input  logic        port_write,
  input  logic [15:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_ack,
  output logic [31:0] port_rdata,

  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_req_global,
  output logic        bus_req_dir_a,
  output logic        bus_req_dir_b,
  output logic        bus_req_match,
  output logic        bus_req_stats,
  input  logic [31:0] rdata_rate,
  input  logic [31:0] rdata_dir_a,
  input  logic [31:0] rdata_dir_b,
  input  logic [31:0] rdata_match,
  input  logic [31:0] rdata_stats,

  output logic [3:0]  region_access,
  input  logic [3:0]  gate_open,
  output logic [7:0]  gate_ctrl,
  input  logic [1:0]  link_up,
  input  logic [3:0]  gate_enable,
  input  logic [1:0]  flushing,
  output logic [7:0]  trig_sw,
  input  logic [7:0]  trig_in_q
);

  localparam logic [31:0] IDENTIFIER = 32'h46434A31;

  // Sequencer
  logic             take;
  logic             busy_q;
  logic             issued_q;
  logic             issue;
  logic             global_q;
  logic [3:0]       gated_q;
  logic             sent_q;
  logic             travel_q;
  logic             answer_q;
  logic             collect_q;

  // Gated clocks
  logic             request_clk;
  logic             global_clk;
  logic             read_clk;

  // Global registers
  logic             global_access_q;
  logic [1:0]       global_tail_q;
  logic [31:0]      scratch_q;
  logic [31:0]      global_word;
  logic [31:0]      global_rdata_q;

  // Read tree
  logic [31:0]      read_global_q;
  logic [3:0][31:0] read_region_q;

  // A request is taken once the acknowledge of the last one has fallen
  assign take = port_req && !busy_q && !port_ack;

  fcj_clock_gate u_cg_request (
    .clk         (core_clk),
    .enable      (!port_rst_n || take),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!port_rst_n) begin
      bus_write <= 1'b0;
      bus_addr <= 12'd0;
      bus_wdata <= 32'd0;
    end else if (take) begin
      bus_write <= port_write;
      bus_addr <= port_addr[11:0];
      bus_wdata <= port_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      busy_q <= 1'b0;
      global_q <= 1'b0;
      gated_q <= 4'd0;
      region_access <= 4'd0;
    end else if (take) begin
      busy_q <= 1'b1;
      global_q <= (port_addr[15:12] == 4'd0);
      gated_q[0] <= (port_addr[15:12] == 4'd1);
      gated_q[1] <= (port_addr[15:12] == 4'd2);
      gated_q[2] <= (port_addr[15:12] == 4'd3);
      gated_q[3] <= (port_addr[15:12] == 4'd4);
      region_access[0] <= (port_addr[15:12] == 4'd1);
      region_access[1] <= (port_addr[15:12] == 4'd2);
      region_access[2] <= (port_addr[15:12] == 4'd3);
      region_access[3] <= (port_addr[15:12] == 4'd4);
    end else if (collect_q) begin
      busy_q <= 1'b0;
      region_access <= 4'd0;
    end
  end

  // The request goes out once the addressed gate has been open for two
  // cycles. An unmapped address goes through the same steps with no request
  // and reads 0.
  assign issue = busy_q && !issued_q && ((gated_q == 4'd0) || ((gated_q & gate_open) != 4'd0));

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      issued_q <= 1'b0;
      bus_req_global <= 1'b0;
      bus_req_dir_a <= 1'b0;
      bus_req_dir_b <= 1'b0;
      bus_req_match <= 1'b0;
      bus_req_stats <= 1'b0;
      sent_q <= 1'b0;
      travel_q <= 1'b0;
      answer_q <= 1'b0;
      collect_q <= 1'b0;
    end else begin
      if (issue) begin
        issued_q <= 1'b1;
      end else if (collect_q) begin
        issued_q <= 1'b0;
      end
      bus_req_global <= issue && global_q;
      bus_req_dir_a <= issue && gated_q[0];
      bus_req_dir_b <= issue && gated_q[1];
      bus_req_match <= issue && gated_q[2];
      bus_req_stats <= issue && gated_q[3];
      sent_q <= issue;
      travel_q <= sent_q;
      answer_q <= travel_q;
      collect_q <= answer_q;
    end
  end

  // Global registers, answering two cycles after the request like a region
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      global_access_q <= 1'b0;
      global_tail_q <= 2'd0;
    end else begin
      global_access_q <= bus_req_global;
      global_tail_q <= {global_tail_q[0], global_access_q};
    end
  end

  // The global registers, TRIG_SW's pulse and the global answer change only in
  // the cycle of a global access and the one after.
  fcj_clock_gate u_cg_global (
    .clk         (core_clk),
    .enable      (!core_rst_n || global_access_q || global_tail_q[0]),
    .test_enable (test_mode),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (!core_rst_n) begin
      scratch_q <= 32'd0;
      gate_ctrl <= 8'd0;
      trig_sw <= 8'd0;
    end else begin
      if (global_access_q && bus_write && (bus_addr == 12'h001)) begin
        scratch_q <= bus_wdata;
      end
      if (global_access_q && bus_write && (bus_addr == 12'h002)) begin
        gate_ctrl <= bus_wdata[7:0];
      end
      trig_sw <= (global_access_q && bus_write && (bus_addr == 12'h004)) ? bus_wdata[7:0] : 8'd0;
    end
  end

  always_comb begin
    case (bus_addr)
      12'h000: global_word = IDENTIFIER;
      12'h001: global_word = scratch_q;
      12'h002: global_word = {24'd0, gate_ctrl};
      12'h003: global_word = {24'd0, flushing, gate_enable, link_up};
      12'h005: global_word = {24'd0, trig_in_q};
      default: global_word = 32'd0;
    endcase
  end

  always_ff @(posedge global_clk) begin
    if (!core_rst_n) begin
      global_rdata_q <= 32'd0;
    end else begin
      global_rdata_q <= (global_access_q && !bus_write) ? global_word : 32'd0;
    end
  end

  // The read tree and the answer change only during an access. A port reset
  // can cut an access short while a global answer is still on its way, and
  // the answer then reaches the tree up to two cycles after that access, so
  // global_tail_q holds the gate open for them.
  fcj_clock_gate u_cg_read (
    .clk         (core_clk),
    .enable      (!core_rst_n || !port_rst_n || busy_q || (global_tail_q != 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Read tree: each region's answer is registered on its way across the die
  // and masked by the access target, so a region whose gate shut on a stale
  // answer cannot disturb another access
  always_ff @(posedge read_clk) begin
    read_global_q <= global_rdata_q | rdata_rate;
    read_region_q[0] <= rdata_dir_a & {32{gated_q[0]}};
    read_region_q[1] <= rdata_dir_b & {32{gated_q[1]}};
    read_region_q[2] <= rdata_match & {32{gated_q[2]}};
    read_region_q[3] <= rdata_stats & {32{gated_q[3]}};
  end

  // Answer to the cfg side, held while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      port_ack <= 1'b0;
    end else if (collect_q) begin
      port_ack <= 1'b1;
    end else if (!port_req) begin
      port_ack <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (collect_q) begin
      port_rdata <= read_global_q | read_region_q[0] | read_region_q[1] | read_region_q[2] | read_region_q[3];
    end
  end

endmodule
