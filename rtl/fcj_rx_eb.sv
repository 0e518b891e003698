// Receive elastic buffer of one direction. Valid pairs are registered at the
// pins and written into 8 entries on the receive clock, and the core side
// reads one block per cycle, block 0 of a pair first. The pointers cross in
// Gray code, and a drop request empties the buffer from the core side. A skip
// request drops the next pair that arrives after the drop, if the pin register
// holds a valid pair that a stopped clock left there.
module fcj_rx_eb (
  input  logic         rx_clk,
  input  logic         rx_rst_n_port,
  input  logic         core_rst_n_port,
  input  logic         test_mode,
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_cw,
  output logic         rx_activity_toggle,
  input  logic         core_clk,
  input  logic         drop,
  input  logic         skip,
  output logic         out_valid,
  output logic [65:0]  out_block,
  output logic         out_cw,
  output logic         in_reset,
  output logic         rx_side_ready
);

  function automatic logic [3:0] to_gray(logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic         carried_arst_n;
  logic         rx_side_rst_n;
  logic         core_side_rst_n;
  logic         rx_ready;
  logic         core_run_n;
  logic         core_ready;

  logic [132:0] memory [8];

  logic [131:0] pin_data_q;
  logic         pin_valid_q;
  logic         pin_cw_q;
  logic [3:0]   write_ptr_q;
  logic [3:0]   write_gray_q;
  logic [3:0]   read_gray_rx;
  logic         full;
  logic         accept;
  logic [3:0]   write_ptr_next;

  logic [3:0]   write_gray_core;
  logic [3:0]   write_ptr_core;
  logic [4:0]   read_ptr_q;
  logic [3:0]   read_gray_q;
  logic         pin_valid_core;
  logic         skip_q;
  logic         waiting;
  logic         skipping;
  logic         available;
  logic [132:0] entry;
  logic [4:0]   read_ptr_next;

  // Resets, carried both ways
  assign carried_arst_n = rx_rst_n_port && core_rst_n_port;

  fcj_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .arst_n    (carried_arst_n),
    .test_mode (test_mode),
    .rst_n     (rx_side_rst_n)
  );

  fcj_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (carried_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_side_rst_n)
  );

  // The core side releases on its gated clock, so pairs wait for it
  fcj_sync u_core_ready_sync (
    .clk (rx_clk),
    .d   (core_side_rst_n),
    .q   (core_ready)
  );

  // A receive reset with its clock stopped clears the receive side only when
  // the clock returns, so the core side stays in reset until that side is out
  // of it, and never reads the pairs left from before.
  fcj_sync u_rx_ready_sync (
    .clk (core_clk),
    .d   (rx_side_rst_n),
    .q   (rx_ready)
  );

  assign core_run_n = core_side_rst_n && rx_ready;

  // Pin registers
  always_ff @(posedge rx_clk) begin
    pin_data_q <= rx_data;
    pin_cw_q <= rx_cw;
    if (!rx_side_rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= rx_valid;
    end
  end

  // Write side. The activity flag counts every valid pair, so that the link
  // comes up and opens the gate even while the core side is held in reset.
  assign full = (write_gray_q == {~read_gray_rx[3:2], read_gray_rx[1:0]});
  assign accept = pin_valid_q && core_ready && !full;
  assign write_ptr_next = write_ptr_q + {3'd0, accept};

  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n) begin
      write_ptr_q <= 4'd0;
      write_gray_q <= 4'd0;
      rx_activity_toggle <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_next;
      write_gray_q <= to_gray(write_ptr_next);
      rx_activity_toggle <= rx_activity_toggle ^ pin_valid_q;
    end
  end

  // Entries, each behind its own gate on the receive clock
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [132:0] data_q;

    fcj_clock_gate u_cg_entry (
      .clk         (rx_clk),
      .enable      (!rx_side_rst_n || (accept && (write_ptr_q[2:0] == 3'(i)))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (accept && (write_ptr_q[2:0] == 3'(i))) begin
        data_q <= {pin_cw_q, pin_data_q};
      end
    end

    assign memory[i] = data_q;
  end

  fcj_sync #(.WIDTH(4)) u_write_ptr_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  fcj_sync #(.WIDTH(4)) u_read_ptr_sync (
    .clk (rx_clk),
    .d   (read_gray_q),
    .q   (read_gray_rx)
  );

  // Core side, one block per cycle. A stopped receive clock leaves its last
  // pair in the pin register, and that pair is written on the first edge
  // after the clock returns. So after a link-down drop the first pair to
  // arrive is skipped whole if the pin register holds a valid pair, and the
  // drop always leaves the pointer on a pair. The flag is steady by the time
  // the link is down, since a running clock without valid pairs keeps it 0.
  // A receive reset alone is carried here, and the direction flushes on it.
  assign in_reset = !core_side_rst_n;
  assign rx_side_ready = rx_side_rst_n;

  fcj_sync u_pin_valid_sync (
    .clk (core_clk),
    .d   (pin_valid_q),
    .q   (pin_valid_core)
  );

  assign write_ptr_core = from_gray(write_gray_core);
  assign waiting = core_run_n && !drop && (write_ptr_core != read_ptr_q[4:1]);
  assign skipping = waiting && skip_q;
  assign available = waiting && !skip_q;
  assign entry = memory[read_ptr_q[3:1]];

  always_comb begin
    if (drop) begin
      read_ptr_next = {write_ptr_core, 1'b0};
    end else if (skipping) begin
      read_ptr_next = read_ptr_q + 5'd2;
    end else begin
      read_ptr_next = read_ptr_q + {4'd0, available};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run_n) begin
      read_ptr_q <= 5'd0;
      read_gray_q <= 4'd0;
      skip_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      skip_q <= (skip && pin_valid_core) || (skip_q && !skipping);
      read_ptr_q <= read_ptr_next;
      read_gray_q <= to_gray(read_ptr_next[4:1]);
      out_valid <= available;
    end
  end

  always_ff @(posedge core_clk) begin
    if (available) begin
      out_block <= read_ptr_q[0] ? entry[131:66] : entry[65:0];
      out_cw <= entry[132] && !read_ptr_q[0];
    end
  end

endmodule
