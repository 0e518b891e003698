// Rewrite stage of one direction. Frame headers are captured at the delay
// buffer output and sent to the matcher, while the blocks pass a fixed line of
// 12 cycles, which holds back only the last block of a corrupt-CRC frame until
// the next block shows where the CRC word is. At the end of the line each
// frame takes its verdict from a table kept by tag, the actions and the R_RDY
// counts are applied over two cycles, then the clock compensation inserts or
// deletes fill in one decision cycle, and the words are encoded back into
// blocks.
module fcj_rewrite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear,
  input  logic         in_valid,
  // Parity bits of the words were checked at the gearbox
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]  in_words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   fifo_level,
  output logic         hdr_valid,
  output logic [3:0]   hdr_tag,
  output logic [191:0] hdr_data,
  input  logic         vrd_valid,
  input  logic [3:0]   vrd_tag,
  input  logic         vrd_hit,
  input  logic [2:0]   vrd_action,
  input  logic [3:0]   vrd_count,
  // Tags held in the matcher, of which 12 to 15 are never given
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  held_tags,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         out_valid,
  output logic [65:0]  out_block,
  output logic         out_continues,
  output logic         out_leaves_open,
  // Words from the block's first SOF on, bit 0 for word 0
  output logic [1:0]   out_from_sof,
  output logic         in_frame,
  output logic [1:0]   jammed,
  output logic         fill_inserted,
  output logic         fill_deleted,
  output logic         rrdy_inserted,
  output logic [1:0]   rrdy_deleted,
  output logic [1:0]   late_verdicts,
  output logic [3:0]   flushed
);

  localparam int LINE = 12;
  localparam int TAGS = 12;

  localparam logic [32:0] IDLE_WORD = {1'b1, 32'hB5B595BC};
  localparam logic [32:0] EOFNI_WORD = {1'b1, 32'hD5D58ABC};
  localparam logic [32:0] RRDY_WORD = {1'b1, 32'h4A4A95BC};
  localparam logic [65:0] IDLE_PAIR = {IDLE_WORD, IDLE_WORD};

  localparam logic [1:0] WAITING = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] NO_HEADER = 2'd2;
  localparam logic [1:0] EXPIRED = 2'd3;

  localparam logic [2:0] DISCARD = 3'd1;
  localparam logic [2:0] INVALIDATE = 3'd2;
  localparam logic [2:0] CORRUPT_CRC = 3'd3;
  localparam logic [2:0] DELETE_RRDY = 3'd4;
  localparam logic [2:0] INSERT_RRDY = 3'd5;

  // Ordered sets by their control flag and bytes 1 to 3 (word bits 32:8)
  function automatic logic is_sof(logic control, logic [7:0] byte1);
    return control && (byte1 == 8'hB5);
  endfunction

  function automatic logic is_eof(logic [32:8] word);
    logic kind;
    logic value;
    kind = (word[15:8] == 8'h95) || (word[15:8] == 8'h8A);
    value = (word[23:16] == 8'h75) || (word[23:16] == 8'hD5) || (word[23:16] == 8'hF5);
    return word[32] && kind && value && (word[31:24] == word[23:16]);
  endfunction

  function automatic logic is_rrdy(logic [32:8] word);
    return word[32] && (word[31:8] == 24'h4A4A95);
  endfunction

  function automatic logic is_fill(logic [32:8] word);
    return word[32] && ((word[31:8] == 24'hB5B595) || (word[31:8] == 24'hFFFF94));
  endfunction

  function automatic logic [3:0] tag_after(logic [3:0] tag);
    return (tag == 4'(TAGS - 1)) ? 4'd0 : tag + 4'd1;
  endfunction

  function automatic logic [7:0] add_saturated(logic [7:0] base, logic [4:0] add, logic [1:0] take);
    logic [9:0] sum;
    sum = {2'd0, base} + {5'd0, add} - {8'd0, take};
    return (sum > 10'd255) ? 8'd255 : sum[7:0];
  endfunction

  // Input words without parity, checked at the gearbox
  logic         valid;
  logic [32:0]  word0;
  logic [32:0]  word1;
  logic         sof0;
  logic         sof1;
  logic         eof0;
  logic         eof1;

  // Header capture
  logic         capturing_q;
  logic [2:0]   captured_q;
  logic [3:0]   capture_tag_q;
  logic [3:0]   next_tag_q;
  logic [1:0]   since_header_q;
  logic         start0;
  logic         stop0;
  logic         take0;
  logic         done0;
  logic         capturing_a;
  logic [2:0]   captured_a;
  logic [3:0]   capture_tag_a;
  logic         start1;
  logic         stop1;
  logic         take1;
  logic         done1;
  logic         header_done;
  logic [3:0]   header_tag;
  logic         header_sent;
  logic         header_clk;

  // Verdict table
  logic [1:0]   status_q [TAGS];
  logic         hit_q [TAGS];
  logic [2:0]   action_q [TAGS];
  logic [3:0]   count_q [TAGS];
  logic         vrd_valid_q;
  logic [3:0]   vrd_tag_q;
  logic         vrd_hit_q;
  logic [2:0]   vrd_action_q;
  logic [3:0]   vrd_count_q;
  logic [TAGS-1:0] stale_q;
  logic         table_clk;

  // Verdict line
  logic [LINE:1] line_valid_q;
  logic [65:0]  line_words_q [LINE:1];
  logic [1:0]   line_sof_q [LINE:1];
  logic [1:0]   line_eof_q [LINE:1];
  logic [1:0]   line_rrdy_q [LINE:1];
  logic [1:0]   line_fill_q [LINE:1];
  logic [1:0]   line_crc_q [LINE:1];
  logic [LINE:1] last_block_q;
  logic         crc_mark;
  logic         crc_wait;

  // Verdict stage
  logic         exit_valid;
  logic         exit_sof;
  logic [TAGS-1:0] exit_tag_q;
  logic [1:0]   exit_status;
  logic         exit_verdict;
  logic         table_hit;
  logic [2:0]   table_action;
  logic [3:0]   table_count;
  logic         exit_crc1;
  logic         have;
  logic         late;
  logic         hit;
  logic [2:0]   found_action;
  logic [3:0]   found_count;
  logic [2:0]   verdict_action;
  logic         frame_q;
  logic [2:0]   frame_action_q;
  logic [3:0]   frame_count_q;
  logic         inside0;
  logic         inside1;
  logic [2:0]   action0;
  logic [2:0]   action1;
  logic [3:0]   count0;
  logic [3:0]   count1;
  logic         after0;
  logic         after1;
  logic         discard0;
  logic         discard1;
  logic [4:0]   insert_count0;
  logic [4:0]   insert_count1;

  logic         act_valid_q;
  logic [65:0]  act_words_q;
  logic [1:0]   act_discard_q;
  logic [1:0]   act_invalidate_q;
  logic [1:0]   act_corrupt_q;
  logic [1:0]   act_rrdy_q;
  logic [1:0]   act_fill_q;
  logic [1:0]   act_sof_q;
  logic [1:0]   act_eof_q;
  logic [1:0]   act_start_q;
  logic [3:0]   act_delete0_q;
  logic [3:0]   act_delete1_q;
  logic [4:0]   act_insert_q;

  // R_RDY stage
  logic [7:0]   delete_due_q;
  logic [7:0]   insert_due_q;
  logic         delete0;
  logic         delete1;
  logic         still_due;
  logic         fill_block;
  logic         insert_rrdy;
  logic         open0;
  logic         open1;
  logic [32:0]  result0;
  logic [32:0]  result1;

  logic         rdy_valid_q;
  logic [65:0]  rdy_words_q;
  logic         rdy_continues_q;
  logic         rdy_leaves_open_q;
  logic [1:0]   rdy_from_sof_q;
  logic         rdy_fill_outside_q;

  // Clock compensation
  logic         level_high_q;
  logic         level_low_q;
  logic         held_open_q;
  logic [65:0]  last_fill_q;
  logic         fill_clk;
  logic         block_in;
  logic         delete_fill;
  logic         insert_fill;

  logic         comp_valid_q;
  logic [65:0]  comp_words_q;
  logic         comp_continues_q;
  logic         comp_leaves_open_q;
  logic [1:0]   comp_from_sof_q;

  logic [3:0]   line_count;

  // Classification at the delay buffer output. A clear resets every state
  // that a block feeds, except the tag count, so only the count and the line's
  // exit take the clear into account, which keeps it off the capture paths.
  assign valid = in_valid;
  assign word0 = in_words[32:0];
  assign word1 = in_words[66:34];
  assign sof0 = is_sof(word0[32], word0[15:8]);
  assign sof1 = is_sof(word1[32], word1[15:8]);
  assign eof0 = is_eof(word0[32:8]);
  assign eof1 = is_eof(word1[32:8]);

  // Header capture, word 0 then word 1. Any ordered set inside the header
  // ends the capture, and that frame sends no header. A block takes one tag
  // at most, for its last SOF, since an SOF in word 0 with another in word 1
  // opens an empty frame, which is passed.
  assign start0 = valid && sof0;
  assign stop0 = valid && capturing_q && word0[32];
  assign take0 = valid && capturing_q && !word0[32];
  assign done0 = take0 && (captured_q == 3'd5);
  assign capturing_a = start0 || (capturing_q && !stop0 && !done0);
  assign captured_a = start0 ? 3'd0 : captured_q + {2'd0, take0};
  assign capture_tag_a = start0 ? next_tag_q : capture_tag_q;

  assign start1 = valid && sof1;
  assign stop1 = valid && capturing_a && word1[32];
  assign take1 = valid && capturing_a && !word1[32];
  assign done1 = take1 && (captured_a == 3'd5);

  assign header_done = done0 || done1;
  assign header_tag = done0 ? capture_tag_q : capture_tag_a;

  // Headers of frames without an EOF can come closer than the matcher takes
  // them, so such a header is dropped and its frame passed.
  assign header_sent = header_done && !hdr_valid && (since_header_q >= 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      capturing_q <= 1'b0;
      captured_q <= 3'd0;
      hdr_valid <= 1'b0;
      since_header_q <= 2'd3;
    end else begin
      capturing_q <= start1 || (capturing_a && !stop1 && !done1);
      captured_q <= start1 ? 3'd0 : captured_a + {2'd0, take1};
      hdr_valid <= header_sent;
      since_header_q <= hdr_valid ? 2'd0 : ((since_header_q == 2'd3) ? 2'd3 : since_header_q + 2'd1);
    end
  end

  // Tags keep counting across a flush, so that late verdicts of flushed
  // frames can not meet a new frame of the same tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag_q <= 4'd0;
      capture_tag_q <= 4'd0;
    end else begin
      if ((start0 || start1) && !clear) begin
        next_tag_q <= tag_after(next_tag_q);
      end
      capture_tag_q <= start1 ? next_tag_q : capture_tag_a;
    end
  end

  // The header registers load only while a capture is open or starts in
  // word 0, since an SOF in word 1 has its header in the next blocks
  fcj_clock_gate u_cg_header (
    .clk         (clk),
    .enable      (!rst_n || start0 || (valid && capturing_q)),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (header_sent) begin
      hdr_tag <= header_tag;
    end
    for (int i = 0; i < 6; i++) begin
      if (take0 && (captured_q == i[2:0])) begin
        hdr_data[32 * i +: 32] <= word0[31:0];
      end else if (take1 && (captured_a == i[2:0])) begin
        hdr_data[32 * i +: 32] <= word1[31:0];
      end
    end
  end

  // Verdicts, registered at the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid_q <= 1'b0;
    end else begin
      vrd_valid_q <= vrd_valid;
    end
  end

  always_ff @(posedge clk) begin
    vrd_tag_q <= vrd_tag;
    vrd_hit_q <= vrd_hit;
    vrd_action_q <= vrd_action;
    vrd_count_q <= vrd_count;
  end

  // Verdict line
  assign crc_mark = valid && eof0;

  // A data word in word 1 is the CRC word only if the next block opens with
  // the EOF. In a corrupt-CRC frame the last block in the line waits at its
  // end until the next block enters, however long the receive gap, and a
  // flush drops it with the line.
  assign crc_wait = last_block_q[LINE] && !valid && frame_q && (frame_action_q == CORRUPT_CRC)
                    && !line_words_q[LINE][65] && !line_sof_q[LINE][0] && !line_eof_q[LINE][0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      line_valid_q <= '0;
      last_block_q <= '0;
    end else begin
      line_valid_q[LINE-1:1] <= {line_valid_q[LINE-2:1], valid};
      line_valid_q[LINE] <= line_valid_q[LINE-1] || crc_wait;
      last_block_q[LINE-1:1] <= valid ? {{(LINE-2){1'b0}}, 1'b1} : {last_block_q[LINE-2:1], 1'b0};
      last_block_q[LINE] <= crc_wait || (!valid && last_block_q[LINE-1]);
    end
  end

  // The CRC word before an EOF in word 0 sits in the block ahead, which is
  // marked where it stands in the line when the EOF arrives
  always_ff @(posedge clk) begin
    line_words_q[1] <= {word1, word0};
    line_sof_q[1] <= {sof1, sof0};
    line_eof_q[1] <= {eof1, eof0};
    line_rrdy_q[1] <= {is_rrdy(word1[32:8]), is_rrdy(word0[32:8])};
    line_fill_q[1] <= {is_fill(word1[32:8]), is_fill(word0[32:8])};
    line_crc_q[1] <= {1'b0, !word0[32] && eof1};
    for (int i = 2; i < LINE; i++) begin
      line_words_q[i] <= line_words_q[i - 1];
      line_sof_q[i] <= line_sof_q[i - 1];
      line_eof_q[i] <= line_eof_q[i - 1];
      line_rrdy_q[i] <= line_rrdy_q[i - 1];
      line_fill_q[i] <= line_fill_q[i - 1];
      line_crc_q[i][0] <= line_crc_q[i - 1][0];
      line_crc_q[i][1] <= line_crc_q[i - 1][1] || (crc_mark && last_block_q[i - 1] && !line_words_q[i - 1][65]);
    end
    if (!crc_wait) begin
      line_words_q[LINE] <= line_words_q[LINE - 1];
      line_sof_q[LINE] <= line_sof_q[LINE - 1];
      line_eof_q[LINE] <= line_eof_q[LINE - 1];
      line_rrdy_q[LINE] <= line_rrdy_q[LINE - 1];
      line_fill_q[LINE] <= line_fill_q[LINE - 1];
      line_crc_q[LINE][0] <= line_crc_q[LINE - 1][0];
      line_crc_q[LINE][1] <= line_crc_q[LINE - 1][1] || (crc_mark && last_block_q[LINE - 1] && !line_words_q[LINE - 1][65]);
    end
  end

  // Verdict lookup at the end of the line, with a bypass for a verdict that
  // arrives in the same cycle. SOFs leave the line in the order they took
  // their tags, so the tag is counted again here rather than carried, and a
  // clear, which empties the line, sets the count to the next tag to be taken.
  // The count is one-hot, which keeps the lookup to an AND-OR of the table.
  assign exit_valid = line_valid_q[LINE] && !clear && !crc_wait;
  assign exit_sof = line_sof_q[LINE][0] || line_sof_q[LINE][1];
  assign exit_crc1 = line_crc_q[LINE][1] || (crc_mark && last_block_q[LINE] && !line_words_q[LINE][65]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_tag_q <= TAGS'(1);
    end else if (clear) begin
      for (int i = 0; i < TAGS; i++) begin
        exit_tag_q[i] <= (next_tag_q == i[3:0]);
      end
    end else if (exit_valid && exit_sof) begin
      exit_tag_q <= {exit_tag_q[TAGS-2:0], exit_tag_q[TAGS-1]};
    end
  end

  always_comb begin
    exit_status = 2'd0;
    exit_verdict = 1'b0;
    table_hit = 1'b0;
    table_action = 3'd0;
    table_count = 4'd0;
    for (int i = 0; i < TAGS; i++) begin
      exit_status = exit_status | (status_q[i] & {2{exit_tag_q[i]}});
      exit_verdict = exit_verdict || (exit_tag_q[i] && (vrd_tag_q == i[3:0]) && !stale_q[i]);
      table_hit = table_hit || (exit_tag_q[i] && hit_q[i]);
      table_action = table_action | (action_q[i] & {3{exit_tag_q[i]}});
      table_count = table_count | (count_q[i] & {4{exit_tag_q[i]}});
    end
  end

  always_comb begin
    have = (exit_status == READY) || (vrd_valid_q && exit_verdict && (exit_status == WAITING));
    late = !have && (exit_status == WAITING);
    if (exit_status == READY) begin
      hit = table_hit;
      found_action = table_action;
      found_count = table_count;
    end else begin
      hit = vrd_hit_q;
      found_action = vrd_action_q;
      found_count = vrd_count_q;
    end
  end

  assign verdict_action = (have && hit) ? found_action : 3'd0;

  // Frame actions, word 0 then word 1
  always_comb begin
    if (line_sof_q[LINE][0]) begin
      inside0 = 1'b1;
      action0 = line_sof_q[LINE][1] ? 3'd0 : verdict_action;
      count0 = found_count;
    end else begin
      inside0 = frame_q;
      action0 = frame_action_q;
      count0 = frame_count_q;
    end
    after0 = inside0 && !line_eof_q[LINE][0];
    if (line_sof_q[LINE][1]) begin
      inside1 = 1'b1;
      action1 = verdict_action;
      count1 = found_count;
    end else begin
      inside1 = after0;
      action1 = action0;
      count1 = count0;
    end
    after1 = inside1 && !line_eof_q[LINE][1];
  end

  assign discard0 = inside0 && (action0 == DISCARD);
  assign discard1 = inside1 && (action1 == DISCARD);

  // A block ends at most one frame, so at most one count is set, and an OR
  // takes the place of an adder on this path
  assign insert_count0 = (inside0 && line_eof_q[LINE][0] && (action0 == INSERT_RRDY)) ? {1'b0, count0} : 5'd0;
  assign insert_count1 = (inside1 && line_eof_q[LINE][1] && (action1 == INSERT_RRDY)) ? {1'b0, count1} : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      frame_q <= 1'b0;
      frame_action_q <= 3'd0;
      frame_count_q <= 4'd0;
      act_valid_q <= 1'b0;
      jammed <= 2'd0;
      late_verdicts <= 2'd0;
    end else begin
      if (exit_valid) begin
        frame_q <= after1;
        frame_action_q <= action1;
        frame_count_q <= count1;
      end
      act_valid_q <= exit_valid;
      jammed <= {1'b0, exit_valid && exit_sof && have && hit};
      late_verdicts <= {1'b0, exit_valid && exit_sof && late};
    end
  end

  always_ff @(posedge clk) begin
    act_words_q <= line_words_q[LINE];
    act_discard_q <= {discard1, discard0};
    act_invalidate_q[0] <= inside0 && line_eof_q[LINE][0] && (action0 == INVALIDATE);
    act_invalidate_q[1] <= inside1 && line_eof_q[LINE][1] && (action1 == INVALIDATE);
    act_corrupt_q[0] <= inside0 && line_crc_q[LINE][0] && (action0 == CORRUPT_CRC);
    act_corrupt_q[1] <= inside1 && exit_crc1 && (action1 == CORRUPT_CRC);
    act_rrdy_q <= line_rrdy_q[LINE] & ~{discard1, discard0};
    act_fill_q <= line_fill_q[LINE] | {discard1, discard0};
    act_sof_q <= line_sof_q[LINE] & ~{discard1, discard0};
    act_eof_q <= line_eof_q[LINE] & ~{discard1, discard0};
    act_start_q <= line_sof_q[LINE];
    act_delete0_q <= (inside0 && line_eof_q[LINE][0] && (action0 == DELETE_RRDY)) ? count0 : 4'd0;
    act_delete1_q <= (inside1 && line_eof_q[LINE][1] && (action1 == DELETE_RRDY)) ? count1 : 4'd0;
    act_insert_q <= insert_count0 | insert_count1;
  end

  // A frame that takes a tag still held in the matcher has the verdict of an
  // earlier frame ahead of its own, which only a gate forced shut holds back
  // that long. The tag is marked, so that verdict is dropped. The mark clears
  // with that verdict, since the frame's own header may already be held behind
  // it, or once the matcher has passed the tag on.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (!rst_n) begin
        stale_q[i] <= 1'b0;
      end else begin
        stale_q[i] <= held_tags[i] && ((stale_q[i] && !(vrd_valid_q && (vrd_tag_q == i[3:0])))
                                       || ((start0 || start1) && !clear && (next_tag_q == i[3:0])));
      end
    end
  end

  // Verdict table. A flush expires every tag, so verdicts still on their way
  // are dropped. An SOF in word 1 is applied last, since the empty frame of
  // an SOF in word 0 before it stops on that same tag.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (!rst_n || clear) begin
        status_q[i] <= EXPIRED;
      end else begin
        if (exit_valid && exit_sof && late && exit_tag_q[i]) begin
          status_q[i] <= EXPIRED;
        end
        if (vrd_valid_q && (vrd_tag_q == i[3:0]) && (status_q[i] != EXPIRED) && !stale_q[i]) begin
          status_q[i] <= READY;
        end
        if (start0 && (next_tag_q == i[3:0])) begin
          status_q[i] <= WAITING;
        end
        if ((stop0 && (capture_tag_q == i[3:0])) || (stop1 && (capture_tag_a == i[3:0]))) begin
          status_q[i] <= NO_HEADER;
        end
        if (header_done && !header_sent && (header_tag == i[3:0])) begin
          status_q[i] <= NO_HEADER;
        end
        if (start1 && (next_tag_q == i[3:0])) begin
          status_q[i] <= WAITING;
        end
      end
    end
  end

  fcj_clock_gate u_cg_table (
    .clk         (clk),
    .enable      (!rst_n || vrd_valid_q),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (vrd_valid_q && (vrd_tag_q == i[3:0])) begin
        hit_q[i] <= vrd_hit_q;
        action_q[i] <= vrd_action_q;
        count_q[i] <= vrd_count_q;
      end
    end
  end

  // R_RDY deletion and insertion. A word is either an R_RDY or an EOF, so
  // word 1 sees the count after word 0 without a full add in between. A block
  // is taken as fill after discards and deletions, like the line will see it.
  assign delete0 = act_rrdy_q[0] && (delete_due_q != 8'd0);
  assign still_due = (act_delete0_q != 4'd0) || (delete0 ? (delete_due_q > 8'd1) : (delete_due_q != 8'd0));
  assign delete1 = act_rrdy_q[1] && still_due;
  assign fill_block = (act_fill_q[0] || delete0) && (act_fill_q[1] || delete1);
  assign insert_rrdy = fill_block && (insert_due_q != 8'd0);

  always_comb begin
    if (insert_rrdy) begin
      result0 = RRDY_WORD;
    end else if (delete0 || act_discard_q[0]) begin
      result0 = IDLE_WORD;
    end else if (act_invalidate_q[0]) begin
      result0 = EOFNI_WORD;
    end else if (act_corrupt_q[0]) begin
      result0 = {act_words_q[32], ~act_words_q[31:0]};
    end else begin
      result0 = act_words_q[32:0];
    end
    if (delete1 || act_discard_q[1]) begin
      result1 = IDLE_WORD;
    end else if (act_invalidate_q[1]) begin
      result1 = EOFNI_WORD;
    end else if (act_corrupt_q[1]) begin
      result1 = {act_words_q[65], ~act_words_q[64:33]};
    end else begin
      result1 = act_words_q[65:33];
    end
  end

  // Frame state of the stream sent on, which the transmit side follows. Any
  // SOF received, discarded or not, ends a frame left open without an EOF
  // (the SOF in word 0 of a block with two, or a frame with no EOF).
  assign open0 = act_sof_q[0] || (in_frame && !act_eof_q[0] && !act_start_q[0]);
  assign open1 = act_sof_q[1] || (open0 && !act_eof_q[1] && !act_start_q[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delete_due_q <= 8'd0;
      insert_due_q <= 8'd0;
      in_frame <= 1'b0;
      rdy_valid_q <= 1'b0;
      rrdy_inserted <= 1'b0;
      rrdy_deleted <= 2'd0;
    end else begin
      if (act_valid_q) begin
        delete_due_q <= add_saturated(delete_due_q, {1'b0, act_delete0_q} + {1'b0, act_delete1_q}, {1'b0, delete0} + {1'b0, delete1});
        insert_due_q <= add_saturated(insert_due_q, act_insert_q, {1'b0, insert_rrdy});
        in_frame <= open1;
      end
      rdy_valid_q <= act_valid_q;
      rrdy_inserted <= act_valid_q && insert_rrdy;
      rrdy_deleted <= {1'b0, act_valid_q && delete0} + {1'b0, act_valid_q && delete1};
    end
  end

  always_ff @(posedge clk) begin
    rdy_words_q <= {result1, result0};
    rdy_continues_q <= in_frame;
    rdy_leaves_open_q <= open1;
    rdy_from_sof_q <= {act_start_q[1] || act_start_q[0], act_start_q[0]};
    rdy_fill_outside_q <= fill_block && !insert_rrdy && !in_frame;
  end

  // Clock compensation. The level compare and the block decode are
  // registered, so the decision cycle holds only their AND and the select.
  assign block_in = rdy_valid_q && !clear;
  assign delete_fill = block_in && rdy_fill_outside_q && level_high_q;
  assign insert_fill = !block_in && level_low_q && !held_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_high_q <= 1'b0;
      level_low_q <= 1'b0;
    end else begin
      level_high_q <= (fifo_level > 6'd19);
      level_low_q <= (fifo_level < 6'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_open_q <= 1'b0;
    end else if (block_in) begin
      held_open_q <= rdy_leaves_open_q;
    end
  end

  // Copy of the last fill block, loaded from fill between frames only
  fcj_clock_gate u_cg_fill (
    .clk         (clk),
    .enable      (!rst_n || clear || (rdy_valid_q && rdy_fill_outside_q)),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n || clear) begin
      last_fill_q <= IDLE_PAIR;
    end else if (block_in && rdy_fill_outside_q && !delete_fill) begin
      last_fill_q <= rdy_words_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_valid_q <= 1'b0;
      fill_inserted <= 1'b0;
      fill_deleted <= 1'b0;
    end else begin
      comp_valid_q <= (block_in && !delete_fill) || insert_fill;
      fill_inserted <= insert_fill;
      fill_deleted <= delete_fill;
    end
  end

  always_ff @(posedge clk) begin
    comp_words_q <= insert_fill ? last_fill_q : rdy_words_q;
    comp_continues_q <= rdy_continues_q && !insert_fill;
    comp_leaves_open_q <= rdy_leaves_open_q && !insert_fill;
    comp_from_sof_q <= rdy_from_sof_q & {2{!insert_fill}};
  end

  // Encoding back to an unscrambled block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= comp_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_continues <= comp_continues_q;
    out_leaves_open <= comp_leaves_open_q;
    out_from_sof <= comp_from_sof_q;
    case ({comp_words_q[65], comp_words_q[32]})
      2'b00: out_block <= {comp_words_q[64:33], comp_words_q[31:0], 2'b10};
      2'b01: out_block <= {comp_words_q[64:33], comp_words_q[31:8], 8'h78, 2'b01};
      2'b10: out_block <= {comp_words_q[64:41], comp_words_q[31:0], 8'hFF, 2'b01};
      default: out_block <= {8'h00, comp_words_q[64:41], comp_words_q[31:8], 8'h1E, 2'b01};
    endcase
  end

  // Blocks dropped by a flush
  always_comb begin
    line_count = {3'd0, act_valid_q} + {3'd0, rdy_valid_q};
    for (int i = 1; i <= LINE; i++) begin
      line_count = line_count + {3'd0, line_valid_q[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 4'd0;
    end else begin
      flushed <= clear ? line_count : 4'd0;
    end
  end

endmodule
