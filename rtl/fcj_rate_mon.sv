// Rate monitor of both receive clocks by gated count. For each port the core
// side times back-to-back gates and sends each gate's number in Gray code to
// the receive side, which counts its own cycles between number changes and
// returns each count by a toggle handshake. The core side keeps a count that
// belongs to the gate that just ended, was counted from that gate's start and
// saw no clock stop, and scales it to ppm over a few cycles with one adder.
// The results and the register interface load only around a gate's end or an
// access, so each group has a clock gate that opens just then.
module fcj_rate_mon (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_n_port,
  input  logic        test_mode,

  input  logic        rxa_clk,
  input  logic        rxa_rst_n_port,
  input  logic        rxb_clk,
  input  logic        rxb_rst_n_port,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  // Only RATE_CTRL bits 1:0 are written here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata
);

  localparam logic [27:0] NOMINAL = 28'd1000000;

  logic [1:0]        rx_clk;
  logic [1:0]        rx_rst_n_port;

  // Register bus
  logic              req_q;
  logic              answer_q;
  logic              access_clk;
  logic              write_q;
  logic [11:0]       addr_q;
  logic [1:0]        wdata_q;
  logic [1:0]        gate_select_q;
  logic              restart_q;
  logic [21:0]       gate_last;
  logic [31:0]       read_word;

  // Results per port
  logic [1:0][27:0]  ppm_q;
  logic [1:0][19:0]  count_q;
  logic [1:0]        valid_q;
  logic [1:0]        missing_q;
  logic [1:0][7:0]   valid_total_q;
  logic [1:0]        result_active;
  logic              result_clk;

  assign rx_clk = {rxb_clk, rxa_clk};
  assign rx_rst_n_port = {rxb_rst_n_port, rxa_rst_n_port};

  // Bus input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_q <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      req_q <= bus_req;
      answer_q <= req_q;
    end
  end

  always_ff @(posedge core_clk) begin
    write_q <= bus_write;
    addr_q <= bus_addr;
    wdata_q <= bus_wdata[1:0];
  end

  // RATE_CTRL, the restart pulse and the read data change only in the cycle
  // of a request or the one after.
  fcj_clock_gate u_cg_access (
    .clk         (core_clk),
    .enable      (!core_rst_n || req_q || answer_q),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  // RATE_CTRL, with the gates restarting in the cycle after the write
  always_ff @(posedge access_clk) begin
    if (!core_rst_n) begin
      gate_select_q <= 2'd0;
      restart_q <= 1'b0;
    end else begin
      restart_q <= req_q && write_q && (addr_q == 12'h010);
      if (req_q && write_q && (addr_q == 12'h010)) begin
        gate_select_q <= wdata_q;
      end
    end
  end

  always_comb begin
    case (gate_select_q)
      2'd0: gate_last = 22'd2352940;
      2'd1: gate_last = 22'd235293;
      default: gate_last = 22'd23528;
    endcase
  end

  for (genvar p = 0; p < 2; p++) begin : g_port

    logic        arst_n;
    logic        side_rst_n;
    logic        rx_side_rst_n;

    // Core side
    logic [21:0] gate_left_q;
    logic        gate_end;
    logic [1:0]  gate_gray_q;
    logic        fresh_q;
    logic        expect_q;
    logic [1:0]  expect_gray_q;
    logic        expect_stop_q;
    logic [9:0]  wait_q;
    logic        toggle_seen;
    logic        toggle_last_q;
    logic        toggle_change;
    logic [3:0]  quiet_q;
    logic        stopped;
    logic        stop_seen_q;
    logic        result_req;
    logic        ack_q;
    logic        take;
    logic        accept;
    logic        time_out;

    // Scaling
    logic [1:0]  scale_select_q;
    logic [1:0]  step_q;
    logic        last_step;
    logic [27:0] term;
    logic [27:0] base;
    logic [27:0] sum_q;
    logic        publish_q;

    // Receive side
    logic [1:0]  gate_seen;
    logic [1:0]  gray_last_q;
    logic        new_gate;
    logic [19:0] rx_count_q;
    logic        saw_start_q;
    logic        rx_toggle_q;
    logic        result_toggle_q;
    logic        ack_seen;
    logic        busy;
    logic [19:0] held_count_q;
    logic [1:0]  held_gray_q;
    logic        held_start_q;

    // Carried reset, both sides
    assign arst_n = rx_rst_n_port[p] && core_rst_n_port;

    fcj_reset_sync u_rst_core (
      .clk       (core_clk),
      .arst_n    (arst_n),
      .test_mode (test_mode),
      .rst_n     (side_rst_n)
    );

    fcj_reset_sync u_rst_rx (
      .clk       (rx_clk[p]),
      .arst_n    (arst_n),
      .test_mode (test_mode),
      .rst_n     (rx_side_rst_n)
    );

    // Gate timer and number
    assign gate_end = (gate_left_q == 22'd0);

    always_ff @(posedge core_clk) begin
      if (!side_rst_n) begin
        gate_left_q <= gate_last;
        gate_gray_q <= 2'd0;
      end else if (restart_q || gate_end) begin
        gate_left_q <= gate_last;
        gate_gray_q <= {gate_gray_q[0], !gate_gray_q[1]};
      end else begin
        gate_left_q <= gate_left_q - 22'd1;
      end
    end

    // Receive clock watch, stopped after 16 cycles without a change
    fcj_sync u_sync_toggle (
      .clk (core_clk),
      .d   (rx_toggle_q),
      .q   (toggle_seen)
    );

    always_ff @(posedge core_clk) begin
      toggle_last_q <= toggle_seen;
    end

    assign toggle_change = toggle_seen ^ toggle_last_q;
    assign stopped = (quiet_q == 4'd15) && !toggle_change;

    always_ff @(posedge core_clk) begin
      if (!side_rst_n) begin
        quiet_q <= 4'd0;
        stop_seen_q <= 1'b0;
      end else begin
        if (toggle_change) begin
          quiet_q <= 4'd0;
        end else if (quiet_q != 4'd15) begin
          quiet_q <= quiet_q + 4'd1;
        end
        if (restart_q || gate_end) begin
          stop_seen_q <= 1'b0;
        end else if (stopped) begin
          stop_seen_q <= 1'b1;
        end
      end
    end

    // Result handshake, core side
    fcj_sync u_sync_req (
      .clk (core_clk),
      .d   (result_toggle_q),
      .q   (result_req)
    );

    assign take = result_req ^ ack_q;

    always_ff @(posedge core_clk) begin
      if (!side_rst_n) begin
        ack_q <= 1'b0;
      end else if (take) begin
        ack_q <= !ack_q;
      end
    end

    // Acceptance and time-out
    assign accept = take && expect_q && !restart_q && (held_gray_q == expect_gray_q) && held_start_q && !expect_stop_q;
    assign time_out = expect_q && !restart_q && !accept && (wait_q == 10'd1023);

    // The first gate after a reset has no number change at its start, so no
    // count can belong to it and none is expected
    always_ff @(posedge core_clk) begin
      if (!side_rst_n) begin
        fresh_q <= 1'b1;
        expect_q <= 1'b0;
      end else if (restart_q) begin
        fresh_q <= 1'b0;
        expect_q <= 1'b0;
      end else if (gate_end) begin
        fresh_q <= 1'b0;
        expect_q <= !fresh_q;
      end else if (accept || time_out) begin
        expect_q <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (gate_end) begin
        expect_gray_q <= gate_gray_q;
        expect_stop_q <= stop_seen_q || stopped;
        wait_q <= 10'd0;
      end else begin
        wait_q <= wait_q + 10'd1;
      end
    end

    // Scaling to ppm with one adder (x10 = x8 + x2, x100 = x64 + x32 + x4)
    always_comb begin
      case ({scale_select_q, step_q})
        4'b00_01: term = {8'd0, count_q[p]};
        4'b01_01: term = {5'd0, count_q[p], 3'd0};
        4'b01_10: term = {7'd0, count_q[p], 1'd0};
        4'b10_01: term = {2'd0, count_q[p], 6'd0};
        4'b10_10: term = {3'd0, count_q[p], 5'd0};
        4'b10_11: term = {6'd0, count_q[p], 2'd0};
        default: term = 28'd0;
      endcase
    end

    assign base = (step_q == 2'd1) ? -NOMINAL : sum_q;
    assign last_step = (step_q == scale_select_q + 2'd1);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        step_q <= 2'd0;
        publish_q <= 1'b0;
      end else begin
        if (accept) begin
          step_q <= 2'd1;
        end else if (last_step) begin
          step_q <= 2'd0;
        end else if (step_q != 2'd0) begin
          step_q <= step_q + 2'd1;
        end
        publish_q <= (step_q != 2'd0) && last_step;
      end
    end

    // A result loads only while a count is expected, scaled or published
    assign result_active[p] = expect_q || (step_q != 2'd0) || publish_q;

    always_ff @(posedge result_clk) begin
      if (accept) begin
        scale_select_q <= {gate_select_q[1], gate_select_q[0] && !gate_select_q[1]};
      end
      if (step_q != 2'd0) begin
        sum_q <= base + term;
      end
    end

    // Result registers
    always_ff @(posedge result_clk) begin
      if (!core_rst_n) begin
        count_q[p] <= 20'd0;
        ppm_q[p] <= 28'd0;
        valid_q[p] <= 1'b0;
        missing_q[p] <= 1'b0;
        valid_total_q[p] <= 8'd0;
      end else begin
        if (accept) begin
          count_q[p] <= held_count_q;
        end
        if (publish_q) begin
          ppm_q[p] <= sum_q;
          valid_q[p] <= 1'b1;
          missing_q[p] <= 1'b0;
          valid_total_q[p] <= valid_total_q[p] + 8'd1;
        end else if (time_out) begin
          missing_q[p] <= 1'b1;
        end
      end
    end

    // Receive side count between gate numbers
    fcj_sync #(
      .WIDTH (2)
    ) u_sync_gate (
      .clk (rx_clk[p]),
      .d   (gate_gray_q),
      .q   (gate_seen)
    );

    fcj_sync u_sync_ack (
      .clk (rx_clk[p]),
      .d   (ack_q),
      .q   (ack_seen)
    );

    assign new_gate = (gate_seen != gray_last_q);
    assign busy = result_toggle_q ^ ack_seen;

    always_ff @(posedge rx_clk[p]) begin
      if (!rx_side_rst_n) begin
        gray_last_q <= 2'd0;
        rx_count_q <= 20'd0;
        saw_start_q <= 1'b0;
        rx_toggle_q <= 1'b0;
        result_toggle_q <= 1'b0;
      end else begin
        rx_toggle_q <= !rx_toggle_q;
        if (new_gate) begin
          gray_last_q <= gate_seen;
          rx_count_q <= 20'd1;
          saw_start_q <= 1'b1;
          if (!busy) begin
            result_toggle_q <= !result_toggle_q;
          end
        end else if (rx_count_q != 20'hFFFFF) begin
          rx_count_q <= rx_count_q + 20'd1;
        end
      end
    end

    // Held for the core side until the handshake completes
    always_ff @(posedge rx_clk[p]) begin
      if (new_gate && !busy) begin
        held_count_q <= rx_count_q;
        held_gray_q <= gray_last_q;
        held_start_q <= saw_start_q;
      end
    end

  end

  // Results of both ports
  fcj_clock_gate u_cg_result (
    .clk         (core_clk),
    .enable      (!core_rst_n || (result_active != 2'b00)),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  // Read back
  always_comb begin
    case (addr_q)
      12'h010: read_word = {30'd0, gate_select_q};
      12'h011: read_word = {{4{ppm_q[0][27]}}, ppm_q[0]};
      12'h012: read_word = {16'd0, valid_total_q[0], 6'd0, missing_q[0], valid_q[0]};
      12'h013: read_word = {12'd0, count_q[0]};
      12'h014: read_word = {{4{ppm_q[1][27]}}, ppm_q[1]};
      12'h015: read_word = {16'd0, valid_total_q[1], 6'd0, missing_q[1], valid_q[1]};
      12'h016: read_word = {12'd0, count_q[1]};
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
    end else begin
      bus_rdata <= (req_q && !write_q) ? read_word : 32'd0;
    end
  end

endmodule
