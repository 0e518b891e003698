// Transmit FIFO of one direction. The core side packs blocks into pairs and
// writes them into 16 entries, and the transmit side sends one pair per taken
// cycle, its own IDLE pairs when it has nothing to read, and an abort pair
// where an open frame is not continued. Every pair sent goes through one
// scrambler and one codeword counter, so the partner descrambles every block.
module fcj_tx_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n_port,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [65:0]  in_block,
  input  logic         in_continues,
  input  logic         in_leaves_open,
  input  logic [1:0]   in_from_sof,
  input  logic         close,
  output logic         closing,
  output logic [5:0]   level,
  output logic         overflow,
  output logic [3:0]   underflows,
  output logic         drained,
  input  logic         tx_clk,
  input  logic         tx_rst_n_port,
  input  logic         tx_ready,
  output logic [131:0] tx_data,
  output logic         tx_cw,
  output logic         write_in_reset
);

  localparam logic [65:0] IDLE_BLOCK = {8'h00, 24'hB5B595, 24'hB5B595, 8'h1E, 2'b01};
  localparam logic [65:0] ABORT_BLOCK = {8'h00, 24'hB5B595, 24'hF5F595, 8'h1E, 2'b01};
  localparam logic [67:0] IDLE_ENTRY = {2'b00, IDLE_BLOCK};
  localparam logic [67:0] ABORT_ENTRY = {2'b01, ABORT_BLOCK};

  // Depth and pointers
  localparam int ENTRIES = 16;
  localparam int ADDR_WIDTH = $clog2(ENTRIES);
  localparam int PTR_WIDTH = ADDR_WIDTH + 1;

  function automatic logic [PTR_WIDTH-1:0] to_gray(logic [PTR_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] from_gray(logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [127:0] scramble(logic [57:0] history, logic [127:0] payload);
    logic [185:0] bits;
    bits[57:0] = history;
    for (int i = 0; i < 128; i++) begin
      bits[58 + i] = payload[i] ^ bits[19 + i] ^ bits[i];
    end
    return bits[185:58];
  endfunction

  // Word 0 made IDLE in a block whose word 1 is an ordered set, which leaves
  // a 0x1E block. Word 1 sits higher in a 0xFF block, told by type bit 0.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [65:0] idle_word0(logic [65:0] block);
    return {8'h00, block[2] ? block[65:42] : block[57:34], 24'hB5B595, 8'h1E, 2'b01};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic          write_rst_n;
  logic          read_rst_n;
  logic          tx_rst_n;
  logic          carried_arst_n;

  // Entry: block 0 and its continue flag, block 1 and its two flags, then the
  // SOF flags of block 0 and of block 1
  logic [138:0]  memory [ENTRIES];

  logic [67:0]   half_q;
  logic [1:0]    half_from_sof_q;
  logic          half_clk;
  logic          half_valid_q;
  logic          close_pending_q;
  logic          waited_q;
  logic          few_q;
  logic          aborted_q;
  logic [PTR_WIDTH-1:0] write_ptr_q;
  logic [PTR_WIDTH-1:0] write_gray_q;
  logic [PTR_WIDTH-1:0] read_gray_core;
  logic [PTR_WIDTH-1:0] read_ptr_core_q;
  logic [PTR_WIDTH-1:0] entries;
  logic [67:0]   incoming;
  logic          break_pair;
  logic          pair_with_input;
  logic          pair_with_closer;
  logic          write_entry;
  logic [138:0]  write_data;
  logic [67:0]   closer;
  logic          to_half;
  logic          room;
  logic [PTR_WIDTH-1:0] write_ptr_next;

  logic [PTR_WIDTH-1:0] write_gray_tx;
  logic [PTR_WIDTH-1:0] read_ptr_q;
  logic [PTR_WIDTH-1:0] read_gray_q;
  logic [PTR_WIDTH-1:0] fill;
  logic          running_q;
  logic [1:0]    lone_q;
  logic          can_read;
  logic [138:0]  entry;
  logic          abort;
  logic          take;
  logic          discard0;
  logic          discard1;
  logic          restart0;
  logic          restart1;
  logic [131:0]  plain_q;
  logic          frame_open_q;
  logic          discarding_q;
  logic          from_fifo_q;
  logic          underflow_event;
  logic [57:0]   scrambler_q;
  logic [127:0]  line_bits;
  logic [5:0]    cadence_q;
  logic [PTR_WIDTH-1:0] read_ptr_next;

  logic [3:0]    underflow_pending_q;
  logic [3:0]    underflow_total;
  logic [3:0]    underflow_held_q;
  logic          underflow_req_q;
  logic          underflow_ack_tx;
  logic          underflow_req_core;
  logic          underflow_ack_q;
  logic          drained_tx_q;
  logic          drained_core;

  // Resets
  assign carried_arst_n = tx_rst_n_port && core_rst_n_port;

  fcj_reset_sync u_write_reset (
    .clk       (core_clk),
    .arst_n    (carried_arst_n),
    .test_mode (test_mode),
    .rst_n     (write_rst_n)
  );

  fcj_reset_sync u_read_reset (
    .clk       (tx_clk),
    .arst_n    (carried_arst_n),
    .test_mode (test_mode),
    .rst_n     (read_rst_n)
  );

  fcj_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .arst_n    (tx_rst_n_port),
    .test_mode (test_mode),
    .rst_n     (tx_rst_n)
  );

  // Write side pairing. A block that does not continue a frame left open by
  // the first half of its pair starts the next pair, and an abort block closes
  // the frame in its place, so the transmit side only meets breaks at pairs.
  assign entries = write_ptr_q - read_ptr_core_q;
  always_comb begin
    if (!aborted_q || !in_continues) begin
      incoming = {in_leaves_open, in_continues, in_block};
    end else if (in_from_sof[0]) begin
      incoming = {in_leaves_open, 1'b0, in_block};
    end else if (in_from_sof[1]) begin
      incoming = {in_leaves_open, 1'b0, idle_word0(in_block)};
    end else begin
      incoming = IDLE_ENTRY;
    end
  end

  assign break_pair = half_valid_q && half_q[67] && !incoming[66];

  // Inside a frame the blocks come at most one cycle apart. A half that leaves
  // a frame open and has waited an empty cycle is closed with an abort block
  // in the first further empty cycle with fewer than 6 entries ahead. The read
  // side takes at most 5 entries before the closing pair crosses to it, so it
  // never runs empty first. The rest of that frame is then written as IDLE,
  // up to the first block that does not continue it or up to the next SOF,
  // which ends the frame and is written as received with the words after it.
  assign pair_with_input = in_valid && half_valid_q && !break_pair;
  assign pair_with_closer = half_valid_q && ((in_valid && break_pair) || (!in_valid && (close_pending_q || (waited_q && few_q))));
  assign closer = half_q[67] ? ABORT_ENTRY : IDLE_ENTRY;
  assign write_entry = pair_with_input || pair_with_closer;
  assign write_data = pair_with_input ? {in_from_sof, half_from_sof_q, incoming, half_q[66:0]} : {2'b00, half_from_sof_q, closer, half_q[66:0]};
  assign to_half = in_valid && (!half_valid_q || break_pair);
  assign room = write_entry ? (entries < PTR_WIDTH'(ENTRIES - 1)) : (entries < PTR_WIDTH'(ENTRIES));
  assign write_ptr_next = write_ptr_q + PTR_WIDTH'(write_entry);

  // A transmit reset alone is carried here, so the region's gate must open for it.
  assign write_in_reset = !write_rst_n;

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      half_valid_q <= 1'b0;
      close_pending_q <= 1'b0;
      waited_q <= 1'b0;
      few_q <= 1'b0;
      aborted_q <= 1'b0;
      write_ptr_q <= '0;
      write_gray_q <= '0;
      read_ptr_core_q <= '0;
      level <= '0;
      overflow <= 1'b0;
    end else begin
      half_valid_q <= (to_half && room) || (half_valid_q && !write_entry);
      close_pending_q <= (close_pending_q || close) && half_valid_q && !write_entry;
      waited_q <= half_valid_q && half_q[67] && !in_valid && !write_entry;
      few_q <= (write_ptr_q - from_gray(read_gray_core)) < PTR_WIDTH'(6);
      aborted_q <= (pair_with_closer && half_q[67] && !in_valid) || (aborted_q && (!in_valid || (in_continues && !in_from_sof[1])));
      write_ptr_q <= write_ptr_next;
      write_gray_q <= to_gray(write_ptr_next);
      read_ptr_core_q <= from_gray(read_gray_core);
      level <= {entries, half_valid_q};
      overflow <= to_half && !room;
    end
  end

  // Half pair and entries, each behind its own gate. Every write completes a
  // pending half, so an entry's gate opens on half_valid_q and the pointer
  // decode, both registered. The write itself is several gates deep and
  // drives the hold mux of every entry.
  fcj_clock_gate u_cg_half (
    .clk         (core_clk),
    .enable      (!write_rst_n || to_half),
    .test_enable (test_mode),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (to_half) begin
      half_q <= incoming;
      half_from_sof_q <= in_from_sof;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [138:0] data_q;

    fcj_clock_gate u_cg_entry (
      .clk         (core_clk),
      .enable      (!write_rst_n || (half_valid_q && (write_ptr_q[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i)))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_entry && (write_ptr_q[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))) begin
        data_q <= write_data;
      end
    end

    assign memory[i] = data_q;
  end

  assign closing = close_pending_q;

  fcj_sync #(.WIDTH(PTR_WIDTH)) u_read_ptr_sync (
    .clk (core_clk),
    .d   (read_gray_q),
    .q   (read_gray_core)
  );

  fcj_sync #(.WIDTH(PTR_WIDTH)) u_write_ptr_sync (
    .clk (tx_clk),
    .d   (write_gray_q),
    .q   (write_gray_tx)
  );

  // Read side choice. A single entry that has waited 3 cycles is read too, so
  // that the FIFO drains once the write side has stopped. It is read alone and
  // the wait starts again, because a write side that resumes at once would
  // otherwise be followed with no entry in hand, and its next frame run dry.
  assign fill = from_gray(write_gray_tx) - read_ptr_q;
  // The pointer synchronizers hold no reset, so reading waits for the reset
  assign can_read = read_rst_n && (fill != '0) && (running_q || (fill >= PTR_WIDTH'(2)) || (lone_q == 2'd3));
  assign entry = memory[read_ptr_q[ADDR_WIDTH-1:0]];
  assign abort = frame_open_q && (!can_read || !entry[66]);
  assign take = can_read && !abort;
  // After an abort the blocks that continue the frame go out as IDLE. An SOF
  // ends that frame, so from the first SOF of a block on its words are sent.
  assign discard0 = discarding_q && entry[66] && !entry[136];
  assign restart0 = discarding_q && entry[66] && !entry[135] && entry[136];
  assign discard1 = discard0 && entry[133] && !entry[138];
  assign restart1 = discard0 && entry[133] && !entry[137] && entry[138];
  assign underflow_event = tx_ready && from_fifo_q && !can_read;
  assign read_ptr_next = read_ptr_q + PTR_WIDTH'(tx_ready && take);

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
      running_q <= 1'b0;
      lone_q <= 2'd0;
    end else begin
      read_ptr_q <= read_ptr_next;
      read_gray_q <= to_gray(read_ptr_next);
      running_q <= (fill >= PTR_WIDTH'(2)) || (running_q && (fill != '0));
      if (running_q || (fill == '0) || (tx_ready && can_read)) begin
        lone_q <= 2'd0;
      end else if (lone_q != 2'd3) begin
        lone_q <= lone_q + 2'd1;
      end
    end
  end

  // Pair to send, unscrambled
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      plain_q <= {IDLE_BLOCK, IDLE_BLOCK};
      frame_open_q <= 1'b0;
      discarding_q <= 1'b0;
      from_fifo_q <= 1'b0;
    end else if (tx_ready) begin
      if (abort) begin
        plain_q <= {IDLE_BLOCK, ABORT_BLOCK};
      end else if (take) begin
        plain_q[65:0] <= discard0 ? IDLE_BLOCK : (restart0 ? idle_word0(entry[65:0]) : entry[65:0]);
        plain_q[131:66] <= discard1 ? IDLE_BLOCK : (restart1 ? idle_word0(entry[132:67]) : entry[132:67]);
      end else begin
        plain_q <= {IDLE_BLOCK, IDLE_BLOCK};
      end
      frame_open_q <= take && !discard1 && entry[134];
      discarding_q <= abort || (take ? discard1 : discarding_q);
      from_fifo_q <= take;
    end
  end

  // Scrambler over both payloads, block 0 first
  assign line_bits = scramble(scrambler_q, {plain_q[131:68], plain_q[65:2]});

  // Pin registers and codeword cadence
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      scrambler_q <= 58'd0;
      cadence_q <= 6'd0;
      tx_data <= 132'd0;
      tx_cw <= 1'b0;
    end else if (tx_ready) begin
      scrambler_q <= line_bits[127:70];
      cadence_q <= (cadence_q == 6'd39) ? 6'd0 : cadence_q + 6'd1;
      tx_data <= {line_bits[127:64], plain_q[67:66], line_bits[63:0], plain_q[1:0]};
      tx_cw <= (cadence_q == 6'd0);
    end
  end

  // Underflow count to the core side
  assign underflow_total = underflow_pending_q + {3'd0, underflow_event};

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      underflow_pending_q <= 4'd0;
      underflow_held_q <= 4'd0;
      underflow_req_q <= 1'b0;
    end else if ((underflow_ack_tx == underflow_req_q) && (underflow_total != 4'd0)) begin
      underflow_pending_q <= 4'd0;
      underflow_held_q <= underflow_total;
      underflow_req_q <= !underflow_req_q;
    end else begin
      underflow_pending_q <= underflow_total;
    end
  end

  fcj_sync u_underflow_req_sync (
    .clk (core_clk),
    .d   (underflow_req_q),
    .q   (underflow_req_core)
  );

  fcj_sync u_underflow_ack_sync (
    .clk (tx_clk),
    .d   (underflow_ack_q),
    .q   (underflow_ack_tx)
  );

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      underflow_ack_q <= 1'b0;
      underflows <= 4'd0;
    end else begin
      underflow_ack_q <= underflow_req_core;
      underflows <= (underflow_req_core != underflow_ack_q) ? underflow_held_q : 4'd0;
    end
  end

  // Drained: the read side has nothing to read, sent its last FIFO pair and
  // had its underflow counted. The flag falls at the first edge that sees an
  // entry, no later than the read pointer moves, so the write side never
  // takes an old flag for an empty FIFO.
  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      drained_tx_q <= 1'b0;
    end else begin
      drained_tx_q <= (fill == '0) && !from_fifo_q && (underflow_total == 4'd0) && (underflow_ack_tx == underflow_req_q);
    end
  end

  fcj_sync u_drained_sync (
    .clk (core_clk),
    .d   (drained_tx_q),
    .q   (drained_core)
  );

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (entries == '0) && !half_valid_q && drained_core && (underflow_req_core == underflow_ack_q);
    end
  end

endmodule
