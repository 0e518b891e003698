// Delay buffer of one direction. Valid blocks are packed three to an entry,
// and each entry goes to six single-port macros, one word per macro. It is
// read back when its first block falls due, D+2 arrivals later. The requests
// of one arrival are arbitrated in that cycle: an entry that is due before it
// reaches the macros is forwarded from the write data flops, and otherwise the
// read goes first and a write of the same arrival follows a cycle later.
module fcj_delay_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [9:0]  delay,
  input  logic        in_valid,
  input  logic [67:0] in_words,
  output logic        out_valid,
  output logic [67:0] out_words,
  output logic [1:0]  parity_errors,
  output logic [9:0]  flushed
);

  logic         restart;
  logic [9:0]   hold_blocks_q;
  logic [9:0]   wait_count_q;
  logic         primed_q;

  logic [1:0]   write_phase_q;
  logic [8:0]   write_entry_q;
  logic [67:0]  pack0_q;
  logic [67:0]  pack1_q;
  logic         pack0_clk;
  logic         pack1_clk;

  logic [1:0]   read_phase_q;
  logic [8:0]   read_entry_q;

  logic         due;
  logic         write_request;
  logic         read_request;
  logic         forward;
  logic         read_now;
  logic         write_now;

  logic         sram_ce_q;
  logic         sram_we_q;
  logic [7:0]   sram_addr_q;
  logic [203:0] write_words;
  logic [203:0] sram_wdata;
  logic [203:0] sram_rdata;
  logic [7:0]   staged_addr_q;
  logic         write_hold_q;

  logic         due1_q;
  logic         due2_q;
  logic         due3_q;
  logic [1:0]   phase1_q;
  logic [1:0]   phase2_q;
  logic [1:0]   phase3_q;
  logic         fetch1_q;
  logic         fetch2_q;
  logic         forward1_q;
  logic         forward2_q;
  logic [203:0] captured;

  logic [2:0]   in_flight;
  logic [9:0]   stored;

  assign restart = !rst_n || clear;

  // Arrival requests
  assign due = in_valid && primed_q;
  assign write_request = in_valid && (write_phase_q == 2'd2);
  assign read_request = due && (read_phase_q == 2'd0);
  assign forward = read_request && write_request && (read_entry_q == write_entry_q);
  assign read_now = read_request && !forward;
  assign write_now = (write_request && !read_now) || write_hold_q;

  // Fill level until the first block falls due
  always_ff @(posedge clk) begin
    if (restart) begin
      hold_blocks_q <= delay + 10'd2;
      wait_count_q <= delay + 10'd2;
      primed_q <= 1'b0;
    end else if (in_valid && !primed_q) begin
      wait_count_q <= wait_count_q - 10'd1;
      primed_q <= (wait_count_q == 10'd1);
    end
  end

  // Write side packing
  always_ff @(posedge clk) begin
    if (restart) begin
      write_phase_q <= 2'd0;
      write_entry_q <= 9'd0;
    end else if (in_valid) begin
      write_phase_q <= (write_phase_q == 2'd2) ? 2'd0 : write_phase_q + 2'd1;
      if (write_request) begin
        write_entry_q <= write_entry_q + 9'd1;
      end
    end
  end

  fcj_clock_gate u_cg_pack0 (
    .clk         (clk),
    .enable      (!rst_n || (in_valid && (write_phase_q == 2'd0))),
    .test_enable (test_mode),
    .gated_clk   (pack0_clk)
  );

  fcj_clock_gate u_cg_pack1 (
    .clk         (clk),
    .enable      (!rst_n || (in_valid && (write_phase_q == 2'd1))),
    .test_enable (test_mode),
    .gated_clk   (pack1_clk)
  );

  always_ff @(posedge pack0_clk) begin
    if (in_valid && (write_phase_q == 2'd0)) begin
      pack0_q <= in_words;
    end
  end

  always_ff @(posedge pack1_clk) begin
    if (in_valid && (write_phase_q == 2'd1)) begin
      pack1_q <= in_words;
    end
  end

  // Read side entry count
  always_ff @(posedge clk) begin
    if (restart) begin
      read_phase_q <= 2'd0;
      read_entry_q <= 9'd0;
    end else if (due) begin
      read_phase_q <= (read_phase_q == 2'd2) ? 2'd0 : read_phase_q + 2'd1;
      if (read_phase_q == 2'd2) begin
        read_entry_q <= read_entry_q + 9'd1;
      end
    end
  end

  // An entry still waiting for its read must never be overwritten by the
  // entry 256 ahead of it, which shares its address.
  write_after_read: assert property (@(posedge clk) disable iff (restart)
    !(write_request && !read_now && (read_phase_q == 2'd0) &&
      (write_entry_q[7:0] == read_entry_q[7:0]) && (write_entry_q[8] != read_entry_q[8])));

  // Macro input flops
  always_ff @(posedge clk) begin
    if (restart) begin
      sram_ce_q <= 1'b0;
      sram_we_q <= 1'b0;
      write_hold_q <= 1'b0;
    end else begin
      sram_ce_q <= read_now || write_now;
      sram_we_q <= write_now;
      write_hold_q <= write_request && read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      sram_addr_q <= read_entry_q[7:0];
    end else if (write_hold_q) begin
      sram_addr_q <= staged_addr_q;
    end else begin
      sram_addr_q <= write_entry_q[7:0];
    end
    if (write_request) begin
      staged_addr_q <= write_entry_q[7:0];
    end
  end

  // Write data, one gate for each macro pair, whose flops sit in that pair's
  // pin channel
  assign write_words = {in_words, pack1_q, pack0_q};

  for (genvar p = 0; p < 3; p++) begin : g_write
    logic        write_clk;
    logic [67:0] wdata_q;

    fcj_clock_gate u_cg_write (
      .clk         (clk),
      .enable      (!rst_n || write_request),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (write_request) begin
        wdata_q <= write_words[68 * p +: 68];
      end
    end

    assign sram_wdata[68 * p +: 68] = wdata_q;
  end

  // Macros, one word of the entry each
  fcj_sram_256x34 u_sram_0 (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata[33:0]),
    .rdata (sram_rdata[33:0])
  );

  fcj_sram_256x34 u_sram_1 (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata[67:34]),
    .rdata (sram_rdata[67:34])
  );

  fcj_sram_256x34 u_sram_2 (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata[101:68]),
    .rdata (sram_rdata[101:68])
  );

  fcj_sram_256x34 u_sram_3 (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata[135:102]),
    .rdata (sram_rdata[135:102])
  );

  fcj_sram_256x34 u_sram_4 (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata[169:136]),
    .rdata (sram_rdata[169:136])
  );

  fcj_sram_256x34 u_sram_5 (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata[203:170]),
    .rdata (sram_rdata[203:170])
  );

  // Due pipeline to the capture flops
  always_ff @(posedge clk) begin
    if (restart) begin
      due1_q <= 1'b0;
      due2_q <= 1'b0;
      due3_q <= 1'b0;
      fetch1_q <= 1'b0;
      fetch2_q <= 1'b0;
    end else begin
      due1_q <= due;
      due2_q <= due1_q;
      due3_q <= due2_q;
      fetch1_q <= read_request;
      fetch2_q <= fetch1_q;
    end
  end

  always_ff @(posedge clk) begin
    phase1_q <= read_phase_q;
    phase2_q <= phase1_q;
    phase3_q <= phase2_q;
    forward1_q <= forward;
    forward2_q <= forward1_q;
  end

  // Read capture of each macro pair, beside its write data. The macro output
  // is only valid in the cycle after a read.
  for (genvar p = 0; p < 3; p++) begin : g_capture
    logic        capture_clk;
    logic [67:0] capture_q;

    fcj_clock_gate u_cg_capture (
      .clk         (clk),
      .enable      (!rst_n || fetch2_q),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (fetch2_q) begin
        capture_q <= forward2_q ? sram_wdata[68 * p +: 68] : sram_rdata[68 * p +: 68];
      end
    end

    assign captured[68 * p +: 68] = capture_q;
  end

  // Read gearbox
  always_ff @(posedge clk) begin
    if (restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= due3_q;
    end
  end

  always_ff @(posedge clk) begin
    case (phase3_q)
      2'd0: out_words <= captured[67:0];
      2'd1: out_words <= captured[135:68];
      default: out_words <= captured[203:136];
    endcase
  end

  // Parity check, words pass unchanged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_errors <= 2'd0;
    end else begin
      parity_errors <= {1'b0, out_valid && (^out_words[33:0])} + {1'b0, out_valid && (^out_words[67:34])};
    end
  end

  // Blocks dropped by a flush
  assign in_flight = {2'd0, due1_q} + {2'd0, due2_q} + {2'd0, due3_q} + {2'd0, out_valid};
  assign stored = hold_blocks_q - wait_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 10'd0;
    end else if (clear) begin
      flushed <= stored + {7'd0, in_flight};
    end else begin
      flushed <= 10'd0;
    end
  end

endmodule
