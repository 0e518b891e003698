// Unit test of the register port: four-phase handshake through fcj_reg_port
// and fcj_regs, access to a gated region, and resets of either side in mid-access
`timescale 1ps / 1fs
module tb_fcj_reg_port;

  logic        cfg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic        core_sync_rst_n;
  logic        port_rst_n;
  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_req_global;
  logic        bus_req_dir_a;
  logic        bus_req_dir_b;
  logic        bus_req_match;
  logic        bus_req_stats;
  logic [31:0] rdata_dir_a;
  logic [3:0]  region_access;
  logic [3:0]  gate_open;
  logic [3:0]  gate_enable;
  logic [7:0]  gate_ctrl;
  logic [1:0]  link_up;
  logic [7:0]  trig_sw;
  logic        dir_a_clk;
  logic        dir_b_clk;
  logic        match_clk;
  logic        stats_clk;

  always #10000 cfg_clk = !cfg_clk;
  always #500 core_clk = !core_clk;

  fcj_reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_rst_n)
  );

  fcj_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n_port  (cfg_rst_n),
    .core_clk        (core_clk),
    .core_rst_n_port (core_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .port_rst_n      (port_rst_n),
    .port_req        (port_req),
    .port_write      (port_write),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata)
  );

  fcj_regs u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .port_rst_n     (port_rst_n),
    .test_mode      (test_mode),
    .port_req       (port_req),
    .port_write     (port_write),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_ack       (port_ack),
    .port_rdata     (port_rdata),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_req_global (bus_req_global),
    .bus_req_dir_a  (bus_req_dir_a),
    .bus_req_dir_b  (bus_req_dir_b),
    .bus_req_match  (bus_req_match),
    .bus_req_stats  (bus_req_stats),
    .rdata_rate     (32'd0),
    .rdata_dir_a    (rdata_dir_a),
    .rdata_dir_b    (32'd0),
    .rdata_match    (32'd0),
    .rdata_stats    (32'd0),
    .region_access  (region_access),
    .gate_open      (gate_open),
    .gate_ctrl      (gate_ctrl),
    .link_up        (link_up),
    .gate_enable    (gate_enable),
    .flushing       (2'b10),
    .trig_sw        (trig_sw),
    .trig_in_q      (8'hA5)
  );

  fcj_idle_ctrl u_idle (
    .core_clk      (core_clk),
    .core_rst_n    (core_sync_rst_n),
    .test_mode     (test_mode),
    .rx_activity_a (1'b0),
    .rx_activity_b (1'b0),
    .idle_ready_a  (1'b1),
    .idle_ready_b  (1'b1),
    .side_reset_a  (1'b0),
    .side_reset_b  (1'b0),
    .rx_ready_a    (1'b1),
    .rx_ready_b    (1'b1),
    .link_up       (link_up),
    .gate_ctrl     (gate_ctrl),
    .region_access (region_access),
    .gate_open     (gate_open),
    .gate_enable   (gate_enable),
    .dir_a_clk     (dir_a_clk),
    .dir_b_clk     (dir_b_clk),
    .match_clk     (match_clk),
    .stats_clk     (stats_clk)
  );

  // Region A stand-in on its gated clock, answering two cycles after a request
  logic [31:0] region_word [16];
  logic        region_req_q;
  logic        region_write_q;
  logic [11:0] region_addr_q;
  logic [31:0] region_wdata_q;
  int          region_requests = 0;

  always_ff @(posedge dir_a_clk) begin
    if (!core_sync_rst_n) begin
      region_req_q <= 1'b0;
      rdata_dir_a <= 32'd0;
      for (int i = 0; i < 16; i++) region_word[i] <= 32'h1000 + 32'(i);
    end else begin
      region_req_q <= bus_req_dir_a;
      region_write_q <= bus_write;
      region_addr_q <= bus_addr;
      region_wdata_q <= bus_wdata;
      rdata_dir_a <= (region_req_q && !region_write_q) ? region_word[region_addr_q[3:0]] : 32'd0;
      if (region_req_q && region_write_q) region_word[region_addr_q[3:0]] <= region_wdata_q;
      if (bus_req_dir_a) region_requests++;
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

  // The acknowledge must stay low while either side of the port is in reset
  bit in_reset_at_edge;
  int ack_in_reset = 0;

  always @(posedge cfg_clk) begin
    in_reset_at_edge <= !u_reg_port.cfg_side_rst_n || !port_rst_n;
  end

  always @(negedge cfg_clk) begin
    if (in_reset_at_edge && reg_ack) ack_in_reset++;
  end

  // Requester: drives a little after the cfg edge and samples on the edge
  int latency;

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] answer);
    @(posedge cfg_clk);
    #2000;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    latency = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      latency++;
    end while (!reg_ack && latency < 100);
    check(reg_ack, "acknowledge within 100 cfg cycles");
    answer = reg_rdata;
    #2000;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'hFFFF;
    reg_wdata = 32'hFFFFFFFF;
    repeat (2) @(posedge cfg_clk);
    #1;
    check(reg_ack == 1'b0, "acknowledge falls two cfg edges after the request");
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] answer;
    access(1'b0, addr, 32'd0, answer);
    check(answer == expected, $sformatf("%s: %h expected %h", what, answer, expected));
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    access(1'b1, addr, data, answer);
    check(answer == 32'd0, "a write acknowledges with 0");
  endtask

  initial begin
    logic [31:0] answer;
    int requests_before;

    // The reset ports fall before the first clock edge, so the reset
    // synchronizers are asserted at once as in silicon. A port that is low
    // from time 0 gives the simulator no edge, and they would keep their
    // random start until their clock's first edge.
    #100;
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // Global registers
    read_check(16'h0000, 32'h46434A31, "ID");
    $display("global read: reg_ack rises at the %0dth cfg edge after reg_req is raised", latency);
    read_check(16'h0001, 32'd0, "SCRATCH after reset");
    write_word(16'h0001, 32'hCAFEF00D);
    read_check(16'h0001, 32'hCAFEF00D, "SCRATCH");
    write_word(16'h0000, 32'd0);
    read_check(16'h0000, 32'h46434A31, "ID is read-only");
    read_check(16'h0004, 32'd0, "TRIG_SW reads 0");
    read_check(16'h0005, 32'h000000A5, "TRIG_IN");
    read_check(16'h0003, 32'h00000080, "STATUS with every gate shut");
    read_check(16'h0100, 32'd0, "unmapped global address");
    read_check(16'h5000, 32'd0, "unmapped region");
    write_word(16'h7123, 32'h12345678);
    read_check(16'h7123, 32'd0, "unmapped region after a write");

    // Gated region with its gate shut: the access opens it, and it shuts after
    check(gate_enable[0] == 1'b0, "A gate shut while the link is down");
    requests_before = region_requests;
    read_check(16'h1003, 32'h1003, "region A word after reset");
    $display("gated read, gate shut: reg_ack rises at the %0dth cfg edge after reg_req is raised", latency);
    write_word(16'h1007, 32'h0BADCAFE);
    read_check(16'h1007, 32'h0BADCAFE, "region A word");
    check(region_requests == requests_before + 3, "region saw each request once");
    repeat (4) @(posedge core_clk);
    check(gate_enable[0] == 1'b0, "A gate shut after the access");

    // Forced shut still lets an access through; forced open holds the gate
    write_word(16'h0002, 32'h00000002);
    read_check(16'h0002, 32'h00000002, "GATE_CTRL");
    read_check(16'h1007, 32'h0BADCAFE, "region A word while forced shut");
    check(gate_enable[0] == 1'b0, "A gate shut again after the access");
    write_word(16'h0002, 32'h00000001);
    repeat (4) @(posedge core_clk);
    check(gate_enable[0] == 1'b1, "A gate forced open");
    read_check(16'h0003, 32'h000000B4, "STATUS with A forced open");
    write_word(16'h0002, 32'h00000000);

    // Reset of the cfg side in mid-access: the request held across the reset
    // is served after it as a new access
    for (int side = 0; side < 2; side++) begin
      for (int delay = 0; delay < 6; delay++) begin
        @(posedge cfg_clk);
        #2000;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 16'h1007;
        repeat (delay) @(posedge cfg_clk);
        #3000;
        if (side == 0) cfg_rst_n = 1'b0;
        else core_rst_n = 1'b0;
        #100000;
        if (side == 0) cfg_rst_n = 1'b1;
        else core_rst_n = 1'b1;
        latency = 0;
        do begin
          @(posedge cfg_clk);
          latency++;
        end while (!reg_ack && latency < 100);
        check(reg_ack, "served after the reset");
        check(reg_rdata == ((side == 1) ? 32'h1007 : 32'h0BADCAFE), $sformatf("data after a reset of side %0d at cfg cycle %0d: %h", side, delay, reg_rdata));
        #2000;
        reg_req = 1'b0;
        repeat (3) @(posedge cfg_clk);
        if (side == 1) write_word(16'h1007, 32'h0BADCAFE);
      end
    end

    // A request raised in the first cfg cycle after the resets end
    cfg_rst_n = 1'b0;
    #100000;
    cfg_rst_n = 1'b1;
    while (!u_reg_port.cfg_side_rst_n) @(posedge cfg_clk);
    #2000;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    latency = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      latency++;
    end while (!reg_ack && latency < 100);
    check(reg_ack && reg_rdata == 32'h46434A31, "request right after the resets");
    #2000;
    reg_req = 1'b0;
    repeat (3) @(posedge cfg_clk);

    check(ack_in_reset == 0, $sformatf("acknowledge high in %0d cfg cycles of reset", ack_in_reset));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register port unit test failed");
    $finish;
  end

endmodule
