// Unit testbench of the rewrite stage, both directions with the matcher
`timescale 1ns / 1ps
module tb_fcj_rewrite;

  typedef logic [32:0] word_t;

  localparam word_t IDLE = {1'b1, 32'hB5B595BC};
  localparam word_t SOF = {1'b1, 32'h5656B5BC};
  localparam word_t EOFN = {1'b1, 32'hD5D595BC};
  localparam word_t EOFNI = {1'b1, 32'hD5D58ABC};

  localparam int LINE = 12;
  localparam int LATENCY = 16;
  localparam int JAM_RULES = 4;

  // Rule selectors, carried in byte 0 of header word 0
  localparam int PASS = 0;
  localparam int DISCARD = 1;
  localparam int INVALIDATE = 2;
  localparam int CORRUPT = 3;
  localparam int HIT_ONLY = 4;

  typedef enum int {R_FILL, R_SOF, R_DATA, R_CRC, R_EOF} role_e;

  typedef struct {
    word_t w;
    int    frame;
    role_e role;
    int    gap;
    int    flush_after;
  } item_t;

  typedef struct {
    int rule;
    bit header;
    bit late;
  } frame_t;

  typedef struct {
    logic [65:0] words;
    logic [65:0] wanted;
    bit          may_wait;
    int          gap;
    int          flush_after;
    bit          dropped;
    int          in_cycle;
    int          next_cycle;
  } block_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   clear = 2'b00;
  logic [1:0]   in_valid = 2'b00;
  logic [67:0]  in_words [2];
  logic [5:0]   fifo_level = 6'd17;

  logic [1:0]   hdr_valid;
  logic [3:0]   hdr_tag [2];
  logic [191:0] hdr_data [2];
  logic [1:0]   vrd_valid;
  logic [3:0]   vrd_tag [2];
  logic [1:0]   vrd_hit;
  logic [3:0]   vrd_rule [2];
  logic [2:0]   vrd_action [2];
  logic [3:0]   vrd_count [2];

  logic [1:0]   out_valid;
  logic [65:0]  out_block [2];
  logic [1:0]   out_continues;
  logic [1:0]   out_leaves_open;
  logic [1:0]   in_frame;
  logic [1:0]   jammed [2];
  logic [1:0]   fill_inserted;
  logic [1:0]   fill_deleted;
  logic [1:0]   rrdy_inserted;
  logic [1:0]   rrdy_deleted [2];
  logic [1:0]   late_verdicts [2];
  logic [3:0]   flushed [2];

  logic         bus_req = 1'b0;
  logic         bus_write = 1'b0;
  logic [11:0]  bus_addr = 12'd0;
  logic [31:0]  bus_wdata = 32'd0;
  logic [31:0]  bus_rdata;
  logic         hit_valid;
  logic         hit_dir;
  logic [3:0]   hit_rule;
  logic [15:0]  held_tags [2];

  // Direction A and B, wired to the matcher as in the lane
  fcj_rewrite dut_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .clear           (clear[0]),
    .in_valid        (in_valid[0]),
    .in_words        (in_words[0]),
    .fifo_level      (fifo_level),
    .hdr_valid       (hdr_valid[0]),
    .hdr_tag         (hdr_tag[0]),
    .hdr_data        (hdr_data[0]),
    .vrd_valid       (vrd_valid[0]),
    .vrd_tag         (vrd_tag[0]),
    .held_tags       (held_tags[0]),
    .vrd_hit         (vrd_hit[0]),
    .vrd_action      (vrd_action[0]),
    .vrd_count       (vrd_count[0]),
    .out_valid       (out_valid[0]),
    .out_block       (out_block[0]),
    .out_continues   (out_continues[0]),
    .out_leaves_open (out_leaves_open[0]),
    .in_frame        (in_frame[0]),
    .jammed          (jammed[0]),
    .fill_inserted   (fill_inserted[0]),
    .fill_deleted    (fill_deleted[0]),
    .rrdy_inserted   (rrdy_inserted[0]),
    .rrdy_deleted    (rrdy_deleted[0]),
    .late_verdicts   (late_verdicts[0]),
    .flushed         (flushed[0])
  );

  fcj_rewrite dut_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .clear           (clear[1]),
    .in_valid        (in_valid[1]),
    .in_words        (in_words[1]),
    .fifo_level      (fifo_level),
    .hdr_valid       (hdr_valid[1]),
    .hdr_tag         (hdr_tag[1]),
    .hdr_data        (hdr_data[1]),
    .vrd_valid       (vrd_valid[1]),
    .vrd_tag         (vrd_tag[1]),
    .held_tags       (held_tags[1]),
    .vrd_hit         (vrd_hit[1]),
    .vrd_action      (vrd_action[1]),
    .vrd_count       (vrd_count[1]),
    .out_valid       (out_valid[1]),
    .out_block       (out_block[1]),
    .out_continues   (out_continues[1]),
    .out_leaves_open (out_leaves_open[1]),
    .in_frame        (in_frame[1]),
    .jammed          (jammed[1]),
    .fill_inserted   (fill_inserted[1]),
    .fill_deleted    (fill_deleted[1]),
    .rrdy_inserted   (rrdy_inserted[1]),
    .rrdy_deleted    (rrdy_deleted[1]),
    .late_verdicts   (late_verdicts[1]),
    .flushed         (flushed[1])
  );

  fcj_jam_match #(
    .JAM_RULES (JAM_RULES)
  ) u_match (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (bus_rdata),
    .trig_in_q    (8'd0),
    .hdr_a_valid  (hdr_valid[0]),
    .hdr_a_tag    (hdr_tag[0]),
    .hdr_a_data   (hdr_data[0]),
    .hdr_b_valid  (hdr_valid[1]),
    .hdr_b_tag    (hdr_tag[1]),
    .hdr_b_data   (hdr_data[1]),
    .vrd_a_valid  (vrd_valid[0]),
    .vrd_a_tag    (vrd_tag[0]),
    .vrd_a_hit    (vrd_hit[0]),
    .vrd_a_rule   (vrd_rule[0]),
    .vrd_a_action (vrd_action[0]),
    .vrd_a_count  (vrd_count[0]),
    .held_a_tags  (held_tags[0]),
    .vrd_b_valid  (vrd_valid[1]),
    .vrd_b_tag    (vrd_tag[1]),
    .vrd_b_hit    (vrd_hit[1]),
    .vrd_b_rule   (vrd_rule[1]),
    .vrd_b_action (vrd_action[1]),
    .vrd_b_count  (vrd_count[1]),
    .held_b_tags  (held_tags[1]),
    .hit_valid    (hit_valid),
    .hit_dir      (hit_dir),
    .hit_rule     (hit_rule)
  );

  always #0.5 clk = !clk;

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 60) $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic string word_str(word_t w);
    if (!w[32]) return $sformatf("D:%08h", w[31:0]);
    return $sformatf("K:%02h%02h%02h", w[15:8], w[23:16], w[31:24]);
  endfunction

  function automatic logic [67:0] with_parity(logic [65:0] words);
    return {^words[65:33], words[65:33], ^words[32:0], words[32:0]};
  endfunction

  // Words of a block from the encoder, by the block format table
  function automatic logic [65:0] decode(logic [65:0] block);
    logic [63:0] p;
    p = block[65:2];
    if (block[1:0] == 2'b10) return {1'b0, p[63:32], 1'b0, p[31:0]};
    case (p[7:0])
      8'h78: return {1'b0, p[63:32], 1'b1, p[31:8], 8'hBC};
      8'hFF: return {1'b1, p[63:40], 8'hBC, 1'b0, p[39:8]};
      default: return {1'b1, p[55:32], 8'hBC, 1'b1, p[31:8], 8'hBC};
    endcase
  endfunction

  // Stream description per direction: words with their frame, then blocks
  item_t  items [2][$];
  frame_t frames [2][$];
  block_t blocks [2][$];
  int     driven [2];
  int     received [2];
  int     last_driven [2];
  int     waited [2];
  int     jammed_seen [2];
  int     late_seen [2];
  int     jammed_expected [2];
  int     late_expected [2];
  int     flushed_seen [2];
  int     flushed_expected [2];

  function automatic void push(int d, word_t w, int frame, role_e role, int gap = 0);
    item_t it;
    it.w = w;
    it.frame = frame;
    it.role = role;
    it.gap = gap;
    it.flush_after = 0;
    if (gap != 0 && (items[d].size() % 2) != 0) $fatal(1, "a gap must start a block");
    items[d].push_back(it);
  endfunction

  function automatic void fill(int d, int words, int gap = 0);
    for (int i = 0; i < words; i++) push(d, IDLE, -1, R_FILL, (i == 0) ? gap : 0);
  endfunction

  function automatic void align(int d, int parity);
    if ((items[d].size() % 2) != parity) fill(d, 1);
  endfunction

  function automatic int new_frame(int d, int rule, bit header, bit late);
    frame_t f;
    f.rule = rule;
    f.header = header;
    f.late = late;
    frames[d].push_back(f);
    if (header && !late && rule != PASS) jammed_expected[d]++;
    if (header && late) late_expected[d]++;
    return frames[d].size() - 1;
  endfunction

  // A full frame: SOF, six header words, payload, CRC, EOF. The CRC gap puts
  // the CRC word in word 1 and the EOF after that many empty cycles, and the
  // header gap goes ahead of header word 2.
  function automatic void full_frame(int d, int rule, int payload, int crc_gap = -1, int header_gap = 0, bit late = 0);
    int f;
    f = new_frame(d, rule, 1'b1, late);
    if (header_gap != 0) align(d, 1);
    push(d, SOF, f, R_SOF);
    push(d, {1'b0, 24'($urandom), 8'(rule)}, f, R_DATA);
    push(d, {1'b0, 32'($urandom)}, f, R_DATA);
    push(d, {1'b0, 32'($urandom)}, f, R_DATA, header_gap);
    for (int i = 3; i < 6; i++) push(d, {1'b0, 32'($urandom)}, f, R_DATA);
    for (int i = 0; i < payload; i++) push(d, {1'b0, 32'($urandom)}, f, R_DATA);
    if (crc_gap >= 0 && (items[d].size() % 2) == 0) begin
      push(d, {1'b0, 32'($urandom)}, f, R_DATA);
    end
    push(d, {1'b0, 32'($urandom)}, f, R_CRC);
    push(d, EOFN, f, R_EOF, (crc_gap > 0) ? crc_gap : 0);
  endfunction

  // A frame shorter than a header, from an SOF in word 0
  function automatic void short_frame(int d, int data_words);
    int f;
    f = new_frame(d, PASS, 1'b0, 1'b0);
    align(d, 0);
    push(d, SOF, f, R_SOF);
    for (int i = 0; i < data_words; i++) push(d, {1'b0, 32'($urandom)}, f, (i == data_words - 1) ? R_CRC : R_DATA);
    push(d, EOFN, f, R_EOF);
  endfunction

  // A block with an SOF in each word, the second opening a full frame
  function automatic void double_sof_frame(int d, int rule, int payload);
    align(d, 0);
    push(d, SOF, new_frame(d, PASS, 1'b0, 1'b0), R_SOF);
    full_frame(d, rule, payload);
  endfunction

  // A run of blocks with an SOF in each word, the last frame closed by an EOF
  function automatic void sof_run(int d, int blocks);
    align(d, 0);
    for (int i = 0; i < 2 * blocks; i++) push(d, SOF, new_frame(d, PASS, 1'b0, 1'b0), R_SOF);
    push(d, EOFN, frames[d].size() - 1, R_EOF);
  endfunction

  // A frame cut by a flush that starts some cycles after its last block, which
  // carries a data word in word 1
  function automatic void cut_frame(int d, int rule, int payload, int flush_after);
    int f;
    f = new_frame(d, rule, 1'b1, 1'b0);
    push(d, SOF, f, R_SOF);
    push(d, {1'b0, 24'($urandom), 8'(rule)}, f, R_DATA);
    for (int i = 1; i < 6 + payload; i++) push(d, {1'b0, 32'($urandom)}, f, R_DATA);
    if ((items[d].size() % 2) != 0) push(d, {1'b0, 32'($urandom)}, f, R_DATA);
    flush_here(d, flush_after);
  endfunction

  function automatic void flush_here(int d, int after);
    items[d][items[d].size() - 1].flush_after = after;
  endfunction

  function automatic int action_of(int d, int f);
    if (f < 0 || !frames[d][f].header || frames[d][f].late) return PASS;
    return frames[d][f].rule;
  endfunction

  function automatic word_t expect_word(int d, item_t it);
    int action;
    action = action_of(d, it.frame);
    if (action == DISCARD) return IDLE;
    if (action == INVALIDATE && it.role == R_EOF) return EOFNI;
    if (action == CORRUPT && it.role == R_CRC) return {1'b0, ~it.w[31:0]};
    return it.w;
  endfunction

  // Pairs the words into blocks. A block of a corrupt-CRC frame whose word 1
  // is data may wait at the end of the line for the next block.
  function automatic void pack(int d);
    while (items[d].size() > 0) begin
      item_t first;
      item_t second;
      block_t b;
      first = items[d].pop_front();
      if (items[d].size() > 0 && items[d][0].gap == 0) begin
        second = items[d].pop_front();
      end else begin
        second.w = IDLE;
        second.frame = -1;
        second.role = R_FILL;
        second.gap = 0;
        second.flush_after = 0;
      end
      b.words = {second.w, first.w};
      b.wanted = {expect_word(d, second), expect_word(d, first)};
      b.may_wait = (action_of(d, second.frame) == CORRUPT) && (second.role == R_DATA || second.role == R_CRC) &&
                   (first.frame == second.frame) && (first.role == R_DATA);
      b.gap = first.gap;
      b.flush_after = second.flush_after;
      b.dropped = 1'b0;
      b.in_cycle = -1;
      b.next_cycle = -1;
      blocks[d].push_back(b);
    end
  endfunction

  // Clear of the direction some cycles after its last block. It drops the
  // blocks still in the line and the two stages behind it, and a block that
  // waits at the end of the line.
  task automatic flush(int d, int after);
    @(negedge clk);
    in_valid[d] = 1'b0;
    repeat (after - 1) @(negedge clk);
    clear[d] = 1'b1;
    for (int j = last_driven[d]; j >= 0; j--) begin
      bit waiting;
      waiting = (j == last_driven[d]) && blocks[d][j].may_wait && (cycle - blocks[d][j].in_cycle > LINE);
      if (cycle - blocks[d][j].in_cycle > LATENCY - 2 && !waiting) break;
      blocks[d][j].dropped = 1'b1;
      flushed_expected[d]++;
    end
    last_driven[d] = -1;
    @(negedge clk);
    clear[d] = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Drivers, one block or empty cycle per cycle and direction
  task automatic drive(int d);
    while (driven[d] < blocks[d].size()) begin
      repeat (blocks[d][driven[d]].gap) begin
        @(negedge clk);
        in_valid[d] = 1'b0;
      end
      @(negedge clk);
      in_valid[d] = 1'b1;
      in_words[d] = with_parity(blocks[d][driven[d]].words);
      blocks[d][driven[d]].in_cycle = cycle;
      if (last_driven[d] >= 0) blocks[d][last_driven[d]].next_cycle = cycle;
      last_driven[d] = driven[d];
      driven[d]++;
      if (blocks[d][last_driven[d]].flush_after != 0) begin
        flush(d, blocks[d][last_driven[d]].flush_after);
      end
    end
    @(negedge clk);
    in_valid[d] = 1'b0;
  endtask

  // Output and counters, checked against the expected blocks and times
  always @(negedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < 2; d++) begin
        jammed_seen[d] += int'(jammed[d]);
        late_seen[d] += int'(late_verdicts[d]);
        check(!fill_inserted[d] && !fill_deleted[d] && !rrdy_inserted[d] && rrdy_deleted[d] == 2'd0,
              "no compensation or R_RDY action at level 17");
        flushed_seen[d] += int'(flushed[d]);
        if (out_valid[d]) begin
          while (received[d] < driven[d] && blocks[d][received[d]].dropped) received[d]++;
          if (received[d] >= driven[d]) begin
            check(1'b0, $sformatf("%s: a block came out that was not sent", d ? "B" : "A"));
          end else begin
            block_t b;
            logic [65:0] words;
            int due;
            b = blocks[d][received[d]];
            words = decode(out_block[d]);
            due = b.in_cycle + LATENCY;
            if (b.may_wait && (b.next_cycle < 0 || b.next_cycle > b.in_cycle + LINE)) begin
              due = (b.next_cycle < 0) ? -1 : b.next_cycle + LATENCY - LINE;
              waited[d]++;
            end
            check(words == b.wanted, $sformatf("%s block %0d: out %s %s expected %s %s, %s", d ? "B" : "A", received[d],
                  word_str(words[32:0]), word_str(words[65:33]), word_str(b.wanted[32:0]), word_str(b.wanted[65:33]),
                  (b.next_cycle < 0) ? "next block not yet in" : $sformatf("%0d empty cycles to the next block",
                  b.next_cycle - b.in_cycle - 1)));
            check(cycle == due, $sformatf("%s block %0d: out at cycle %0d, due at %0d (in at %0d, next in at %0d)",
                  d ? "B" : "A", received[d], cycle, due, b.in_cycle, b.next_cycle));
          end
          received[d]++;
        end
      end
    end
  end

  // Matcher rules by selector: discard, invalidate, corrupt CRC, and a hit with no action
  task automatic bus_write_word(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    bus_req = 1'b1;
    bus_write = 1'b1;
    bus_addr = addr;
    bus_wdata = data;
    @(negedge clk);
    bus_req = 1'b0;
    bus_write = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic write_rules();
    for (int r = 0; r < JAM_RULES; r++) begin
      bus_write_word(12'(32 * r), 32'(r + 1));
      bus_write_word(12'(32 * r + 8), 32'h0000_00FF);
      bus_write_word(12'(32 * r + 16), 32'h0000_0700 | ((r + 1 == HIT_ONLY) ? 32'd0 : 32'(r + 1)));
    end
  endtask

  task automatic run(string name);
    int start_cycle;
    for (int d = 0; d < 2; d++) begin
      pack(d);
      last_driven[d] = -1;
    end
    start_cycle = cycle;
    fork
      drive(0);
      drive(1);
    join
    repeat (LATENCY + 80) @(negedge clk);
    for (int d = 0; d < 2; d++) begin
      check(received[d] == driven[d], $sformatf("%s %s: %0d blocks out of %0d", name, d ? "B" : "A", received[d], driven[d]));
      check(jammed_seen[d] == jammed_expected[d], $sformatf("%s %s: jammed %0d, expected %0d", name, d ? "B" : "A",
            jammed_seen[d], jammed_expected[d]));
      check(late_seen[d] == late_expected[d], $sformatf("%s %s: late %0d, expected %0d", name, d ? "B" : "A",
            late_seen[d], late_expected[d]));
      check(flushed_seen[d] == flushed_expected[d], $sformatf("%s %s: flushed %0d, expected %0d", name, d ? "B" : "A",
            flushed_seen[d], flushed_expected[d]));
    end
    $display("%s: %0d and %0d blocks in %0d cycles, %0d and %0d waited for the next block", name, driven[0], driven[1],
             cycle - start_cycle, waited[0], waited[1]);
  endtask

  // Corrupt CRC with the CRC in word 1 and the EOF behind a receive gap of every
  // length up to past the link-down time, and frames without the action, whose
  // blocks keep the fixed latency across the same gaps
  task automatic corrupt_crc_gaps();
    for (int gap = 0; gap <= 70; gap++) begin
      for (int d = 0; d < 2; d++) begin
        full_frame(d, CORRUPT, gap % 5, gap);
        fill(d, 4);
        full_frame(d, (d == 0) ? PASS : INVALIDATE, gap % 3, gap);
        fill(d, 4);
      end
    end
    for (int d = 0; d < 2; d++) begin
      full_frame(d, CORRUPT, 4);
      fill(d, 2);
      full_frame(d, CORRUPT, 5);
      fill(d, 2);
      full_frame(d, DISCARD, 5, 30);
      fill(d, 2);
      full_frame(d, HIT_ONLY, 5, 30);
      fill(d, 3);
    end
    run("corrupt CRC across receive gaps");
  endtask

  // A flush while the last block of a corrupt-CRC frame waits drops that
  // block and counts it; a frame without the action has sent its last block
  task automatic corrupt_crc_flush();
    for (int d = 0; d < 2; d++) begin
      for (int after = LINE + 3; after <= LINE + 60; after += 19) begin
        cut_frame(d, CORRUPT, after % 4, after + 5 * d);
        fill(d, 4);
        full_frame(d, CORRUPT, 3, 20);
        fill(d, 4);
        cut_frame(d, INVALIDATE, 2, after);
        fill(d, 2);
      end
    end
    run("flush while a corrupt-CRC block waits");
  endtask

  // Dense runs of frames shorter than a header after full frames, a late
  // verdict followed by one-block frames, blocks with two SOFs, and a clear
  // with SOFs in the line. No tag may come round to a frame whose verdict is
  // still to be used, or on its way.
  // Both directions carry the same pattern, so one header waits in the matcher.
  task automatic tag_reuse();
    for (int d = 0; d < 2; d++) begin
      for (int rule = DISCARD; rule <= HIT_ONLY; rule++) begin
        full_frame(d, rule, 0);
        repeat (8) short_frame(d, 2);
        fill(d, 4);
        full_frame(d, rule, 1);
        repeat (14) short_frame(d, 0);
        fill(d, 4);
        full_frame(d, rule, 0, -1, 20, 1'b1);
        repeat (14) short_frame(d, 0);
        fill(d, 4);
        double_sof_frame(d, rule, 2);
        repeat (6) short_frame(d, 0);
        fill(d, 2);
        full_frame(d, rule, 0);
        sof_run(d, 12);
        fill(d, 4);
        full_frame(d, rule, 0);
        repeat (20) short_frame(d, 0);
        flush_here(d, rule);
        full_frame(d, rule, 0);
        repeat (6) short_frame(d, 2);
        full_frame(d, (rule == HIT_ONLY) ? DISCARD : rule + 1, 1);
        fill(d, 4);
      end
    end
    run("frame tags in dense runs of short frames");
  endtask

  initial begin
    in_words[0] = '0;
    in_words[1] = '0;
    for (int d = 0; d < 2; d++) begin
      driven[d] = 0;
      received[d] = 0;
      waited[d] = 0;
      jammed_seen[d] = 0;
      late_seen[d] = 0;
      jammed_expected[d] = 0;
      late_expected[d] = 0;
      flushed_seen[d] = 0;
      flushed_expected[d] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    write_rules();

    corrupt_crc_gaps();
    corrupt_crc_flush();
    tag_reuse();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rewrite unit test failed");
    $finish;
  end

endmodule
