// One direction of the lane, from the receive pins to the transmit pins. It
// holds the stream units, the direction registers and the flush sequence. On
// a flush the elastic buffer stops and drops its content, the blocks already
// read drain into the delay buffer, and then the delay buffer, the verdict
// line and the rewrite state are cleared in one cycle. A receive reset starts
// a flush as it begins, and the drop lasts for as long as the reset.
module fcj_dir (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_rst_n_port,
  input  logic             test_mode,
  input  logic             rx_clk,
  input  logic             rx_rst_n_port,
  input  logic [131:0]     rx_data,
  input  logic             rx_valid,
  input  logic             rx_cw,
  output logic             rx_activity_toggle,
  input  logic             tx_clk,
  input  logic             tx_rst_n_port,
  output logic [131:0]     tx_data,
  output logic             tx_cw,
  input  logic             tx_ready,
  input  logic             link_up,
  output logic             idle_ready,
  output logic             flushing,
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [11:0]      bus_addr,
  // Direction registers use bits 9:0 of the write data only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      bus_rdata,
  output logic             hdr_valid,
  output logic [3:0]       hdr_tag,
  output logic [191:0]     hdr_data,
  input  logic             vrd_valid,
  input  logic [3:0]       vrd_tag,
  input  logic             vrd_hit,
  // The rule number goes from the matcher to the statistics directly
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       vrd_rule,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]       vrd_action,
  input  logic [3:0]       vrd_count,
  input  logic [15:0]      held_tags,
  output logic [12:0][9:0] stat_inc,
  output logic             in_frame,
  output logic             side_in_reset,
  output logic             rx_side_ready
);

  localparam logic [11:0] DIR_CTRL = 12'h000;
  localparam logic [11:0] DELAY = 12'h001;
  localparam logic [11:0] DIR_STATUS = 12'h002;
  localparam logic [9:0]  DELAY_MAX = 10'd768;
  localparam logic [2:0]  FLUSH_CYCLES = 3'd6;

  logic         bus_req_q;
  logic         bus_write_q;
  logic [11:0]  bus_addr_q;
  logic [9:0]   bus_wdata_q;
  logic         write_flush;
  logic         write_delay;
  logic [9:0]   delay_q;

  logic         link_up_q;
  logic         link_lost;
  logic         eb_in_reset;
  logic         eb_reset_core;
  logic         reset_start;
  logic         fifo_in_reset;
  logic         flush_request;
  logic [2:0]   flush_count_q;
  logic         pipe_clear;
  logic [1:0]   close_delay_q;
  logic         fifo_closing;
  logic         fifo_drained;
  logic         fifo_valid;
  logic         fifo_close;

  logic         eb_valid;
  logic [65:0]  eb_block;
  logic         eb_cw;
  logic         plain_valid;
  logic [65:0]  plain_block;
  logic         plain_cw;
  logic         word_valid;
  logic [67:0]  words;
  logic         delayed_valid;
  logic [67:0]  delayed_words;
  logic         rewritten_valid;
  logic [65:0]  rewritten_block;
  logic         rewritten_continues;
  logic         rewritten_leaves_open;
  logic [1:0]   rewritten_from_sof;
  logic [5:0]   fifo_level;

  logic [1:0]   frames;
  logic         code_error;
  logic         codeword;
  logic [1:0]   parity_errors;
  logic [9:0]   buffer_flushed;
  logic [1:0]   jammed;
  logic         fill_inserted;
  logic         fill_deleted;
  logic         rrdy_inserted;
  logic [1:0]   rrdy_deleted;
  logic [1:0]   late_verdicts;
  logic [3:0]   line_flushed;
  logic         overflow;
  logic [3:0]   underflows;
  logic [9:0]   flushed_q;

  // Register requests, answered two cycles later
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_req_q <= 1'b0;
    end else begin
      bus_req_q <= bus_req;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_write_q <= bus_write;
    bus_addr_q <= bus_addr;
    bus_wdata_q <= bus_wdata[9:0];
  end

  assign write_flush = bus_req_q && bus_write_q && (bus_addr_q == DIR_CTRL) && bus_wdata_q[0];
  assign write_delay = bus_req_q && bus_write_q && (bus_addr_q == DELAY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_q <= 10'd0;
      bus_rdata <= 32'd0;
    end else begin
      if (write_delay) begin
        delay_q <= (bus_wdata_q[9:0] > DELAY_MAX) ? DELAY_MAX : bus_wdata_q[9:0];
      end
      if (bus_req_q && !bus_write_q && (bus_addr_q == DELAY)) begin
        bus_rdata <= {22'd0, delay_q};
      end else if (bus_req_q && !bus_write_q && (bus_addr_q == DIR_STATUS)) begin
        bus_rdata <= {18'd0, fifo_level, 6'd0, flushing, in_frame};
      end else begin
        bus_rdata <= 32'd0;
      end
    end
  end

  // Flush sequence. The count covers the blocks read from the elastic buffer
  // just before the drop, which reach the delay buffer before the clear.
  // The buffer's core side enters reset asynchronously, so its reset is
  // synchronized before it starts a count. The count then runs while the
  // reset lasts, and the drop holds until the reset ends.
  fcj_sync u_eb_reset_sync (
    .clk (core_clk),
    .d   (eb_in_reset),
    .q   (eb_reset_core)
  );

  assign link_lost = link_up_q && !link_up;
  assign reset_start = eb_reset_core && !flushing;
  assign flush_request = link_lost || reset_start || write_flush || write_delay;

  // The core reset is carried to the buffer's core side. The direction comes
  // out of it flushing until that side is out too, without a clear.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_up_q <= 1'b0;
      flush_count_q <= 3'd0;
      flushing <= 1'b1;
      pipe_clear <= 1'b0;
      close_delay_q <= 2'd0;
      idle_ready <= 1'b0;
    end else begin
      link_up_q <= link_up;
      if (flush_request) begin
        flush_count_q <= FLUSH_CYCLES;
      end else if (flush_count_q != 3'd0) begin
        flush_count_q <= flush_count_q - 3'd1;
      end
      flushing <= flush_request || (flush_count_q > 3'd1) || eb_reset_core;
      pipe_clear <= (flush_count_q == 3'd2) && !flush_request;
      close_delay_q <= {close_delay_q[0], pipe_clear};
      idle_ready <= !link_up && !link_up_q && !flush_request && !flushing && (close_delay_q == 2'd0) && !fifo_closing && fifo_drained;
    end
  end

  // Stream
  fcj_rx_eb u_rx_eb (
    .rx_clk             (rx_clk),
    .rx_rst_n_port      (rx_rst_n_port),
    .core_rst_n_port    (core_rst_n_port),
    .test_mode          (test_mode),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_cw              (rx_cw),
    .rx_activity_toggle (rx_activity_toggle),
    .core_clk           (core_clk),
    .drop               (flushing),
    .skip               (link_lost),
    .out_valid          (eb_valid),
    .out_block          (eb_block),
    .out_cw             (eb_cw),
    .in_reset           (eb_in_reset),
    .rx_side_ready      (rx_side_ready)
  );

  fcj_descrambler u_descrambler (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (pipe_clear),
    .in_valid  (eb_valid),
    .in_block  (eb_block),
    .in_cw     (eb_cw),
    .out_valid (plain_valid),
    .out_block (plain_block),
    .out_cw    (plain_cw)
  );

  fcj_decoder u_decoder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (plain_valid),
    .in_block   (plain_block),
    .in_cw      (plain_cw),
    .out_valid  (word_valid),
    .out_words  (words),
    .frames     (frames),
    .code_error (code_error),
    .codeword   (codeword)
  );

  fcj_delay_buf u_delay_buf (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clear         (pipe_clear),
    .delay         (delay_q),
    .in_valid      (word_valid),
    .in_words      (words),
    .out_valid     (delayed_valid),
    .out_words     (delayed_words),
    .parity_errors (parity_errors),
    .flushed       (buffer_flushed)
  );

  fcj_rewrite u_rewrite (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .clear           (pipe_clear),
    .in_valid        (delayed_valid),
    .in_words        (delayed_words),
    .fifo_level      (fifo_level),
    .hdr_valid       (hdr_valid),
    .hdr_tag         (hdr_tag),
    .hdr_data        (hdr_data),
    .vrd_valid       (vrd_valid),
    .vrd_tag         (vrd_tag),
    .vrd_hit         (vrd_hit),
    .vrd_action      (vrd_action),
    .vrd_count       (vrd_count),
    .held_tags       (held_tags),
    .out_valid       (rewritten_valid),
    .out_block       (rewritten_block),
    .out_continues   (rewritten_continues),
    .out_leaves_open (rewritten_leaves_open),
    .out_from_sof    (rewritten_from_sof),
    .in_frame        (in_frame),
    .jammed          (jammed),
    .fill_inserted   (fill_inserted),
    .fill_deleted    (fill_deleted),
    .rrdy_inserted   (rrdy_inserted),
    .rrdy_deleted    (rrdy_deleted),
    .late_verdicts   (late_verdicts),
    .flushed         (line_flushed)
  );

  // With the link down only inserted fill leaves the rewrite stage. It is
  // neither written nor counted, so the FIFO drains once and stays empty. The
  // block trails its insert count by one cycle, and so does link_up_q.
  assign fifo_valid = rewritten_valid && link_up_q;

  // The FIFO closes a half pair only once the last block from before the
  // clear has left the rewrite stage, and at once while the link is down,
  // since nothing more can complete it and the read side is draining
  assign fifo_close = close_delay_q[1] || !link_up_q;

  fcj_tx_fifo u_tx_fifo (
    .core_clk        (core_clk),
    .core_rst_n_port (core_rst_n_port),
    .test_mode       (test_mode),
    .in_valid        (fifo_valid),
    .in_block        (rewritten_block),
    .in_continues    (rewritten_continues),
    .in_leaves_open  (rewritten_leaves_open),
    .in_from_sof     (rewritten_from_sof),
    .close           (fifo_close),
    .closing         (fifo_closing),
    .level           (fifo_level),
    .overflow        (overflow),
    .underflows      (underflows),
    .drained         (fifo_drained),
    .tx_clk          (tx_clk),
    .tx_rst_n_port   (tx_rst_n_port),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_cw           (tx_cw),
    .write_in_reset  (fifo_in_reset)
  );

  // Carried resets of this region's crossings, which need its clock
  assign side_in_reset = eb_in_reset || fifo_in_reset;

  // Statistics increments
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushed_q <= 10'd0;
    end else begin
      flushed_q <= buffer_flushed + {6'd0, line_flushed};
    end
  end

  assign stat_inc[0] = {8'd0, frames};
  assign stat_inc[1] = {8'd0, jammed};
  assign stat_inc[2] = {9'd0, fill_inserted && link_up};
  assign stat_inc[3] = {9'd0, fill_deleted};
  assign stat_inc[4] = {9'd0, rrdy_inserted};
  assign stat_inc[5] = {8'd0, rrdy_deleted};
  assign stat_inc[6] = {9'd0, code_error};
  assign stat_inc[7] = {8'd0, parity_errors};
  assign stat_inc[8] = {9'd0, overflow};
  assign stat_inc[9] = {6'd0, underflows};
  assign stat_inc[10] = {9'd0, codeword};
  assign stat_inc[11] = flushed_q;
  assign stat_inc[12] = {8'd0, late_verdicts};

endmodule
