// Khella-FCJ reference model: block coding and the stream function of one direction
package fcj_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // A word is {control, data[31:0]}; parity is derived where it is needed
  typedef bit [32:0] word_t;
  typedef bit [65:0] block_t;

  localparam word_t OS_IDLE  = {1'b1, 32'hB5B595BC};
  localparam word_t OS_ARBFF = {1'b1, 32'hFFFF94BC};
  localparam word_t OS_RRDY  = {1'b1, 32'h4A4A95BC};
  localparam word_t OS_EOFT  = {1'b1, 32'h757595BC};
  localparam word_t OS_EOFN  = {1'b1, 32'hD5D595BC};
  localparam word_t OS_EOFA  = {1'b1, 32'hF5F595BC};
  localparam word_t OS_EOFNI = {1'b1, 32'hD5D58ABC};
  localparam word_t OS_SOFI3 = {1'b1, 32'h5656B5BC};
  localparam word_t OS_SOFN3 = {1'b1, 32'h3636B5BC};
  localparam word_t OS_SOFI2 = {1'b1, 32'h5555B5BC};
  localparam word_t OS_SOFN2 = {1'b1, 32'h3535B5BC};
  localparam word_t OS_ERROR = {1'b1, 32'hFEFEFEBC};

  typedef enum int {K_DATA, K_IDLE, K_ARBFF, K_RRDY, K_SOF, K_EOF, K_ERROR, K_OTHER} kind_e;

  // Jam actions
  localparam int ACT_PASS = 0;
  localparam int ACT_DISCARD = 1;
  localparam int ACT_INVALIDATE = 2;
  localparam int ACT_CORRUPT = 3;
  localparam int ACT_DELETE = 4;
  localparam int ACT_INSERT = 5;

  // Statistics counter indices
  localparam int CNT_FRAMES = 0;
  localparam int CNT_JAMMED = 1;
  localparam int CNT_FILL_INS = 2;
  localparam int CNT_FILL_DEL = 3;
  localparam int CNT_RRDY_INS = 4;
  localparam int CNT_RRDY_DEL = 5;
  localparam int CNT_CODE_ERR = 6;
  localparam int CNT_PARITY = 7;
  localparam int CNT_OVERFLOW = 8;
  localparam int CNT_UNDERFLOW = 9;
  localparam int CNT_CODEWORDS = 10;
  localparam int CNT_FLUSHED = 11;
  localparam int CNT_LATE = 12;
  localparam int NUM_COUNTERS = 13;

  localparam int MAX_RULES = 16;

  function automatic word_t make_os(bit [7:0] b1, bit [7:0] b2, bit [7:0] b3);
    return {1'b1, b3, b2, b1, 8'hBC};
  endfunction

  function automatic kind_e word_kind(word_t w);
    bit [7:0] b1, b2, b3;
    if (!w[32]) return K_DATA;
    b1 = w[15:8];
    b2 = w[23:16];
    b3 = w[31:24];
    if (w[7:0] != 8'hBC) return K_OTHER;
    if (b1 == 8'h95 && b2 == 8'hB5 && b3 == 8'hB5) return K_IDLE;
    if (b1 == 8'h94 && b2 == 8'hFF && b3 == 8'hFF) return K_ARBFF;
    if (b1 == 8'h95 && b2 == 8'h4A && b3 == 8'h4A) return K_RRDY;
    if (b1 == 8'hB5) return K_SOF;
    if ((b1 == 8'h95 || b1 == 8'h8A) && b2 == b3 && (b2 == 8'h75 || b2 == 8'hD5 || b2 == 8'hF5))
      return K_EOF;
    if (b1 == 8'hFE && b2 == 8'hFE && b3 == 8'hFE) return K_ERROR;
    return K_OTHER;
  endfunction

  function automatic bit is_fill(word_t w);
    kind_e k = word_kind(w);
    return k == K_IDLE || k == K_ARBFF;
  endfunction

  function automatic bit word_parity(word_t w);
    return ^w;
  endfunction

  function automatic string word_str(word_t w);
    if (!w[32]) return $sformatf("D:%08h", w[31:0]);
    return $sformatf("K:%02h%02h%02h", w[15:8], w[23:16], w[31:24]);
  endfunction

  // Block coding (sync header in bits 1:0, payload p in bits 65:2)

  function automatic block_t encode_block(word_t w0, word_t w1);
    bit [63:0] p;
    p = '0;
    if (!w0[32] && !w1[32]) return {w1[31:0], w0[31:0], 2'b10};
    if (w0[32] && w1[32]) begin
      p[7:0] = 8'h1E;
      p[31:8] = w0[31:8];
      p[55:32] = w1[31:8];
    end else if (w0[32]) begin
      p[7:0] = 8'h78;
      p[31:8] = w0[31:8];
      p[63:32] = w1[31:0];
    end else begin
      p[7:0] = 8'hFF;
      p[39:8] = w0[31:0];
      p[63:40] = w1[31:8];
    end
    return {p, 2'b01};
  endfunction

  // Returns 1 for a valid block; a code error gives two error words
  function automatic bit decode_block(block_t b, output word_t w0, output word_t w1);
    bit [63:0] p;
    p = b[65:2];
    w0 = OS_ERROR;
    w1 = OS_ERROR;
    if (b[1:0] == 2'b10) begin
      w0 = {1'b0, p[31:0]};
      w1 = {1'b0, p[63:32]};
      return 1;
    end
    if (b[1:0] != 2'b01) return 0;
    case (p[7:0])
      8'h1E: begin
        if (p[63:56] != 8'h00) return 0;
        w0 = {1'b1, p[31:8], 8'hBC};
        w1 = {1'b1, p[55:32], 8'hBC};
      end
      8'h78: begin
        w0 = {1'b1, p[31:8], 8'hBC};
        w1 = {1'b0, p[63:32]};
      end
      8'hFF: begin
        w0 = {1'b0, p[39:8]};
        w1 = {1'b1, p[63:40], 8'hBC};
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // x^58 + x^39 + 1 over the payload, bit 0 first; hist[k] holds s[i-1-k]
  class fcj_scrambler;
    bit [57:0] hist = 0;

    function void clear();
      hist = '0;
    endfunction

    function bit [63:0] scramble(bit [63:0] d);
      bit [63:0] s;
      bit b;
      for (int i = 0; i < 64; i++) begin
        b = d[i] ^ hist[38] ^ hist[57];
        s[i] = b;
        hist = {hist[56:0], b};
      end
      return s;
    endfunction

    function bit [63:0] descramble(bit [63:0] s);
      bit [63:0] d;
      for (int i = 0; i < 64; i++) begin
        d[i] = s[i] ^ hist[38] ^ hist[57];
        hist = {hist[56:0], s[i]};
      end
      return d;
    endfunction

    function block_t scramble_block(block_t b);
      return {scramble(b[65:2]), b[1:0]};
    endfunction

    function block_t descramble_block(block_t b);
      return {descramble(b[65:2]), b[1:0]};
    endfunction
  endclass

  // What a descrambler with cleared history makes of a line block
  function automatic block_t cold_descramble(block_t s);
    bit [63:0] p, d;
    p = s[65:2];
    for (int i = 0; i < 64; i++)
      d[i] = p[i] ^ ((i >= 39) ? p[i-39] : 1'b0) ^ ((i >= 58) ? p[i-58] : 1'b0);
    return {d, s[1:0]};
  endfunction

  // Jam rules

  typedef struct packed {
    bit [5:0][31:0] value;
    bit [5:0][31:0] mask;
    bit [2:0] action;
    bit [3:0] count;
    bit enable;
    bit dir_a;
    bit dir_b;
    bit limit;
    bit [2:0] trig_sel;
    bit trig_en;
    bit [7:0] jam_count;
  } rule_t;

  function automatic bit [31:0] rule_action_word(rule_t r);
    bit [31:0] v;
    v = '0;
    v[2:0] = r.action;
    v[7:4] = r.count;
    v[8] = r.enable;
    v[9] = r.dir_a;
    v[10] = r.dir_b;
    v[11] = r.limit;
    v[14:12] = r.trig_sel;
    v[15] = r.trig_en;
    v[23:16] = r.jam_count;
    return v;
  endfunction

  function automatic rule_t rule_from_action(rule_t r, bit [31:0] v);
    r.action = v[2:0];
    r.count = v[7:4];
    r.enable = v[8];
    r.dir_a = v[9];
    r.dir_b = v[10];
    r.limit = v[11];
    r.trig_sel = v[14:12];
    r.trig_en = v[15];
    r.jam_count = v[23:16];
    return r;
  endfunction

  function automatic bit rule_hits(rule_t r, bit dir, bit [7:0] trig, bit [5:0][31:0] hdr);
    if (!r.enable) return 0;
    if (dir == 0 && !r.dir_a) return 0;
    if (dir == 1 && !r.dir_b) return 0;
    if (r.trig_en && !trig[r.trig_sel]) return 0;
    for (int i = 0; i < 6; i++)
      if (((hdr[i] ^ r.value[i]) & r.mask[i]) != 0) return 0;
    return 1;
  endfunction

  // Jam counts left. A limited rule counts its verdicts in compare order over both
  // directions, so a bench of both gives their two models one set. A verdict that
  // takes a count of 1 gives the spent mark in the four-rule build.
  class fcj_jam_counts;
    int left[MAX_RULES];
    longint used[MAX_RULES];
    longint marks[MAX_RULES];
    longint passed_on[MAX_RULES];
    longint passed_clean[MAX_RULES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < MAX_RULES; r++) begin
        left[r] = 0;
        used[r] = 0;
        marks[r] = 0;
        passed_on[r] = 0;
        passed_clean[r] = 0;
      end
    endfunction
  endclass

  // Expected word at the partner
  typedef struct {
    word_t w;
    word_t alt;
    bit has_alt;
    bit abortable;
    bit truncatable;
    bit is_crc;
    bit crc_gap;
    int pos;
    bit blk_cont;
    bit loose;
    bit ends_open;
    real t_rx;
    longint blk;
    int epoch;
    int frame;
  } exp_item_t;

  typedef struct {
    bit [5:0][31:0] hdr;
    int hdr_cnt;
    int rule;
    bit decided;
    bit has_header;
    bit closed;
    bit uncertain;
    bit crc_gap;
    bit abortable;
    bit ended_by_sof;
    bit ends_open;
    int words;
    bit [2:0] action;
    bit [3:0] count;
    bit used_count;
    bit took_last;
    longint crc_blk;
    int crc_pos;
    longint latest_blk;
    longint decide_blk;
    longint eof_blk;
  } frame_t;

  typedef struct {
    word_t w[2];
    int fid[2];
    bit cerr;
    real t_rx;
    longint idx;
  } model_block_t;

  // One direction of the lane: words in, words at the partner out (fill dropped)
  class fcj_dir_model;
    bit dir = 0;
    rule_t rules[MAX_RULES];
    int num_rules = 0;
    bit [7:0] trig = 0;
    fcj_jam_counts counts;

    // the last frame of this direction that used a count
    int last_used_rule = -1;
    longint last_used_blk = -1;
    longint uses = 0;

    // counters as the lane should show them; unc holds what may or may not be counted
    longint cnt[NUM_COUNTERS];
    longint unc[NUM_COUNTERS];
    longint hits[MAX_RULES];
    longint hits_unc[MAX_RULES];
    longint uncertain_hits = 0;

    exp_item_t out_q[$];
    int epoch = 0;
    int ambiguous = 0;

    // stream parse
    frame_t frames[int];
    int next_fid = 0;
    int open_fid = 0;
    longint last_data_blk = 0;
    int last_data_pos = 0;
    bit mark_uncertain = 0;
    bit mark_crc_gap = 0;
    bit mark_abortable = 0;

    // delay buffer
    model_block_t arrived[$];
    longint released_to = 0;
    longint arrived_since_flush = 0;

    // rewrite state
    int pend_del = 0;
    int pend_ins = 0;
    int p2_fid = 0;
    bit p2_vis = 0;
    bit cur_cont = 0;
    bit cur_loose = 0;
    bit cur_ends_open = 0;
    model_block_t last_blk;
    bit force_mode = 0;
    bit soft_mode = 0;

    // rewritten blocks, fill included, for a lane built on the model (keep_blocks)
    // or beside the expected words, to follow the clock compensation (log_blocks)
    bit keep_blocks = 0;
    bit log_blocks = 0;
    model_block_t blk_out[$];

    function new(bit d);
      dir = d;
      num_rules = MAX_RULES;
      counts = new;
      clear_rules();
      reset_counters();
      epoch = 0;
      next_fid = 0;
      reset_stream();
    endfunction

    function void clear_rules();
      for (int r = 0; r < MAX_RULES; r++) rules[r] = '0;
      counts.clear();
    endfunction

    // ACTION write: the rule's fields and its count as written
    function void write_action(int r, bit [31:0] v);
      rules[r] = rule_from_action(rules[r], v);
      counts.left[r] = v[23:16];
    endfunction

    function bit [31:0] read_action(int r);
      bit [31:0] v = rule_action_word(rules[r]);
      v[23:16] = 8'(counts.left[r]);
      return v;
    endfunction

    function bit spent(int r);
      return rules[r].limit && counts.left[r] == 0;
    endfunction

    function void reset_counters();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        cnt[i] = 0;
        unc[i] = 0;
      end
      for (int r = 0; r < MAX_RULES; r++) begin
        hits[r] = 0;
        hits_unc[r] = 0;
      end
      uncertain_hits = 0;
    endfunction

    function void reset_stream();
      open_fid = -1;
      p2_fid = -1;
      p2_vis = 0;
      pend_del = 0;
      pend_ins = 0;
      arrived.delete();
      released_to = -1;
      arrived_since_flush = 0;
      last_data_blk = -1;
      last_data_pos = -1;
      frames.delete();
    endfunction

    function int verdict(bit [5:0][31:0] hdr);
      for (int r = 0; r < num_rules; r++)
        if (!spent(r) && rule_hits(rules[r], dir, trig, hdr)) return r;
      return -1;
    endfunction

    function int verdict_with(rule_t set[MAX_RULES], bit [5:0][31:0] hdr);
      for (int r = 0; r < num_rules; r++)
        if (!(set[r].limit && counts.left[r] == 0) && rule_hits(set[r], dir, trig, hdr)) return r;
      return -1;
    endfunction

    // The rule a header would win with every count left
    function int verdict_unlimited(bit [5:0][31:0] hdr);
      for (int r = 0; r < num_rules; r++)
        if (rule_hits(rules[r], dir, trig, hdr)) return r;
      return -1;
    endfunction

    // A verdict of a limited rule uses one of its count, and a spent rule passes the
    // header on to the next rule that hits
    function void decide(int fid);
      frame_t f = frames[fid];
      int first = verdict_unlimited(f.hdr);
      f.decided = 1;
      f.has_header = 1;
      f.rule = verdict(f.hdr);
      if (f.rule >= 0) begin
        f.action = rules[f.rule].action;
        f.count = rules[f.rule].count;
      end
      if (first >= 0 && first != f.rule) begin
        counts.passed_on[first]++;
        if (f.rule < 0) counts.passed_clean[first]++;
      end
      if (f.rule >= 0 && rules[f.rule].limit) begin
        if (counts.left[f.rule] == 1 && num_rules == 4) begin
          counts.marks[f.rule]++;
          f.took_last = 1;
        end
        last_used_rule = f.rule;
        last_used_blk = f.decide_blk;
        uses++;
        counts.left[f.rule]--;
        counts.used[f.rule]++;
        f.used_count = 1;
      end
      frames[fid] = f;
    endfunction

    // Decoder side: a block as received, in arrival order
    function void push_block(word_t w0, word_t w1, bit cerr, real t_rx, longint idx);
      model_block_t b;
      b.w[0] = w0;
      b.w[1] = w1;
      b.cerr = cerr;
      b.t_rx = t_rx;
      b.idx = idx;
      if (cerr) begin
        b.w[0] = OS_ERROR;
        b.w[1] = OS_ERROR;
        cnt[CNT_CODE_ERR]++;
      end
      for (int k = 0; k < 2; k++) begin
        kind_e kd = word_kind(b.w[k]);
        bit ends_open = 0;
        if (kd == K_SOF) cnt[CNT_FRAMES]++;
        // An SOF ends a frame that is still open; the lane adds no EOF for it
        if (kd == K_SOF && open_fid >= 0) begin
          end_open_frame(idx);
          ends_open = 1;
        end
        if (open_fid < 0) begin
          if (kd == K_SOF) begin
            frame_t f;
            f = '{default: 0};
            f.rule = -1;
            f.crc_blk = -1;
            f.crc_pos = -1;
            f.uncertain = mark_uncertain;
            f.crc_gap = mark_crc_gap;
            f.abortable = mark_abortable;
            f.ends_open = ends_open;
            open_fid = next_fid++;
            frames[open_fid] = f;
            b.fid[k] = open_fid;
            last_data_blk = -1;
            last_data_pos = -1;
          end else
            b.fid[k] = -1;
        end else begin
          frame_t f = frames[open_fid];
          b.fid[k] = open_fid;
          f.words++;
          frames[open_fid] = f;
          if (kd == K_DATA) begin
            last_data_blk = idx;
            last_data_pos = k;
            f.latest_blk = idx;
            if (f.hdr_cnt < 6) begin
              f.hdr[f.hdr_cnt] = b.w[k][31:0];
              f.hdr_cnt++;
              if (f.hdr_cnt == 6) f.decide_blk = idx;
            end
            frames[open_fid] = f;
            if (f.hdr_cnt == 6 && !f.decided) decide(open_fid);
          end else if (kd == K_EOF) begin
            f = frames[open_fid];
            if (!f.decided) begin
              f.decided = 1;
              f.has_header = 0;
              f.rule = -1;
              f.decide_blk = idx;
            end
            f.closed = 1;
            f.eof_blk = idx;
            f.crc_blk = last_data_blk;
            f.crc_pos = last_data_pos;
            frames[open_fid] = f;
            open_fid = -1;
          end
        end
      end
      arrived.push_back(b);
      arrived_since_flush++;
      process();
    endfunction

    // A frame that the next SOF ends has no CRC word, and one without its sixth
    // header word sends no header
    function void end_open_frame(longint idx);
      frame_t f = frames[open_fid];
      if (!f.decided) begin
        f.decided = 1;
        f.has_header = 0;
        f.rule = -1;
        f.decide_blk = idx;
      end
      f.closed = 1;
      f.ended_by_sof = 1;
      f.eof_blk = idx;
      f.crc_blk = -1;
      f.crc_pos = -1;
      frames[open_fid] = f;
      open_fid = -1;
    endfunction

    // Delay buffer: blocks up to idx have left it
    function void release_upto(longint idx);
      if (idx > released_to) released_to = idx;
      process();
    endfunction

    // A block of a corrupt-CRC frame with a data word of the frame in word 1
    // leaves the line only once the next block has left the buffer
    function bit crc_waits(model_block_t b);
      frame_t f;
      if (b.fid[1] < 0 || b.fid[0] != b.fid[1]) return 0;
      if (word_kind(b.w[1]) != K_DATA || word_kind(b.w[0]) == K_SOF) return 0;
      f = frames[b.fid[1]];
      return !f.uncertain && f.decided && f.rule >= 0 && f.action == ACT_CORRUPT;
    endfunction

    // A block can be rewritten once what decides its frames' verdicts has left the
    // buffer and, where the CRC word is to be corrupted, once a later word shows
    // which word that is
    function bit ready_block(model_block_t b);
      if (b.idx >= released_to && crc_waits(b)) return 0;
      for (int k = 0; k < 2; k++)
        if (b.fid[k] >= 0) begin
          frame_t f = frames[b.fid[k]];
          if (f.uncertain) begin
            if (!f.closed && f.rule >= 0 && f.action == ACT_CORRUPT && f.latest_blk <= b.idx) return 0;
            continue;
          end
          if (!f.decided) return 0;
          if (f.decide_blk > released_to) return 0;
          if (f.closed) continue;
          if (f.rule >= 0 && f.action == ACT_CORRUPT && f.latest_blk <= b.idx) return 0;
        end
      return 1;
    endfunction

    // The CRC word of a frame that has been received whole is only known to be
    // the CRC word once the EOF has left the buffer too, since a flush can still
    // drop that EOF
    function bit eof_held(model_block_t b);
      for (int k = 0; k < 2; k++)
        if (b.fid[k] >= 0) begin
          frame_t f = frames[b.fid[k]];
          if (f.closed && f.rule >= 0 && f.action == ACT_CORRUPT && f.crc_blk == b.idx && f.eof_blk > released_to)
            return 1;
        end
      return 0;
    endfunction

    function void count_event(int i);
      if (soft_mode) unc[i]++;
      else cnt[i]++;
    endfunction

    function void emit(word_t w, word_t alt, bit has_alt, bit is_crc, model_block_t b, int fid, bit abortable,
                       int pos = 0, bit crc_gap = 0);
      exp_item_t it;
      it.w = w;
      it.alt = alt;
      it.has_alt = has_alt;
      it.abortable = abortable;
      it.truncatable = soft_mode;
      it.is_crc = is_crc;
      it.crc_gap = crc_gap;
      it.pos = pos;
      it.blk_cont = cur_cont;
      it.loose = cur_loose;
      it.ends_open = cur_ends_open;
      it.t_rx = b.t_rx;
      it.blk = b.idx;
      it.epoch = epoch;
      it.frame = fid;
      out_q.push_back(it);
    endfunction

    // Rewrite stage on one block
    function void rewrite(model_block_t b);
      word_t w[2];
      word_t alt[2];
      bit has_alt[2];
      bit is_crc[2];
      bit abortable[2];
      bit crc_gap[2];
      bit cont[2];
      bit loose[2];
      bit ends_open[2];
      bit block_cont = p2_vis;
      w = b.w;
      loose = '{0, 0};
      ends_open = '{0, 0};
      alt = b.w;
      has_alt = '{0, 0};
      is_crc = '{0, 0};
      abortable = '{0, 0};
      crc_gap = '{0, 0};
      // Words up to an SOF continue the frame open before the block
      cont[0] = p2_vis && word_kind(b.w[0]) != K_SOF;
      cont[1] = cont[0] && word_kind(b.w[1]) != K_SOF;
      if (pend_del > 0 && pend_ins > 0) ambiguous++;
      for (int k = 0; k < 2; k++) begin
        kind_e kd = word_kind(b.w[k]);
        int fid = b.fid[k];
        if (kd == K_SOF && p2_fid >= 0 && p2_fid != fid) begin
          if (frames.exists(p2_fid)) frame_end_counts(frames[p2_fid]);
          frames.delete(p2_fid);
          p2_fid = -1;
          p2_vis = 0;
        end
        if (fid >= 0) begin
          frame_t f = frames[fid];
          bit live = f.decided && f.rule >= 0 && !f.uncertain;
          // For the line checks: a lone SOF, an SOF that ends an open frame, and
          // an ordered set inside a frame, which leaves it without its EOF
          if (kd == K_SOF) begin
            loose[k] = f.ended_by_sof && f.words == 0;
            ends_open[k] = f.ends_open;
          end else if (kd != K_DATA && kd != K_EOF)
            loose[k] = 1;
          if (kd == K_SOF) begin
            p2_fid = fid;
            p2_vis = !(live && f.action == ACT_DISCARD);
            if (f.uncertain) begin
              // counted once its verdict is known, at the EOF
            end else if (!f.decided) begin
              count_event(CNT_LATE);
            end else if (f.rule >= 0) begin
              count_event(CNT_JAMMED);
              if (soft_mode) hits_unc[f.rule]++;
              else hits[f.rule]++;
            end
          end
          abortable[k] = f.uncertain || f.abortable;
          crc_gap[k] = f.crc_gap;
          if (live && f.action == ACT_DISCARD)
            w[k] = OS_IDLE;
          else if (live && f.action == ACT_INVALIDATE && kd == K_EOF)
            w[k] = OS_EOFNI;
          else if (f.uncertain && f.decided && f.rule >= 0 && f.action == ACT_INVALIDATE && kd == K_EOF) begin
            alt[k] = OS_EOFNI;
            has_alt[k] = 1;
          end
          else if (f.decided && f.rule >= 0 && f.action == ACT_CORRUPT && f.closed &&
                   f.crc_blk == b.idx && f.crc_pos == k) begin
            is_crc[k] = 1;
            if (f.uncertain) begin
              alt[k] = w[k];
              has_alt[k] = 1;
            end
            w[k][31:0] = ~w[k][31:0];
          end
          if (kd == K_EOF) begin
            p2_fid = -1;
            p2_vis = 0;
            frame_end_counts(f);
            frames.delete(fid);
            if (live && f.action == ACT_DELETE && f.count != 0) begin
              pend_del += f.count;
              if (pend_del > 255) pend_del = 255;
            end
            if (live && f.action == ACT_INSERT && f.count != 0) begin
              pend_ins += f.count;
              if (pend_ins > 255) pend_ins = 255;
            end
          end
        end else if (kd == K_RRDY && pend_del > 0) begin
          w[k] = OS_IDLE;
          pend_del--;
          count_event(CNT_RRDY_DEL);
        end
      end
      if (is_fill(w[0]) && is_fill(w[1]) && pend_ins > 0) begin
        w[0] = OS_RRDY;
        pend_ins--;
        count_event(CNT_RRDY_INS);
      end
      if (keep_blocks || log_blocks) begin
        model_block_t r = b;
        r.w = w;
        blk_out.push_back(r);
      end
      if (!keep_blocks)
        for (int k = 0; k < 2; k++)
          if (!is_fill(w[k])) begin
            cur_cont = cont[k];
            cur_loose = loose[k];
            cur_ends_open = ends_open[k];
            emit(w[k], alt[k], has_alt[k], is_crc[k], b, b.fid[k], abortable[k], k, crc_gap[k]);
          end
      cur_cont = block_cont;
      cur_loose = 0;
      cur_ends_open = 0;
      last_blk = b;
    endfunction

    // A frame whose verdict came too late to be known is counted at its end
    function void frame_end_counts(frame_t f);
      if (!f.uncertain) return;
      if (f.has_header) unc[CNT_LATE]++;
      if (f.rule >= 0) begin
        unc[CNT_JAMMED]++;
        uncertain_hits++;
        hits_unc[f.rule]++;
      end
    endfunction

    function void process();
      while (arrived.size() > 0) begin
        model_block_t b = arrived[0];
        if (b.idx > released_to && !force_mode) break;
        if (!force_mode && (!ready_block(b) || eof_held(b))) break;
        void'(arrived.pop_front());
        rewrite(b);
      end
    endfunction

    // Flush at a place the bench knows: what has left the buffer is sent, the
    // rest is dropped, and a visible open frame is closed by EOFa. Words of the
    // last line_tol blocks that left may or may not be sent (blocks in the line).
    function longint flush_cut_tol(int line_tol);
      longint dropped;
      longint cut_edge;
      cut_edge = released_to - line_tol;
      if (line_tol > 0)
        for (int i = 0; i < out_q.size(); i++)
          if (out_q[i].blk > cut_edge) out_q[i].truncatable = 1;
      // The matcher sees a header as it leaves the buffer: a frame whose header
      // end stays behind has no verdict, so its SOF goes out late
      foreach (frames[fid]) begin
        frame_t f = frames[fid];
        if (f.uncertain) continue;
        if (f.decided && f.decide_blk > released_to) begin
          if (f.used_count) begin
            counts.left[f.rule]++;
            counts.used[f.rule]--;
            f.used_count = 0;
          end
          if (f.took_last) begin
            counts.marks[f.rule]--;
            f.took_last = 0;
          end
          f.decided = 0;
          f.rule = -1;
        end
        if (f.closed && f.eof_blk > released_to) f.closed = 0;
        frames[fid] = f;
      end
      force_mode = 1;
      while (arrived.size() > 0 && arrived[0].idx <= released_to) begin
        if (arrived[0].idx == released_to && crc_waits(arrived[0])) break;
        soft_mode = line_tol > 0 && arrived[0].idx > cut_edge;
        rewrite(arrived.pop_front());
      end
      soft_mode = line_tol > 0;
      force_mode = 0;
      dropped = arrived.size();
      if (p2_fid >= 0) begin
        frame_t f = frames[p2_fid];
        if (!(f.decided && f.rule >= 0 && !f.uncertain && f.action == ACT_DISCARD) && !keep_blocks)
          emit(OS_EOFA, OS_EOFA, 0, 0, last_blk, p2_fid, 0);
      end
      soft_mode = 0;
      finish_flush();
      return dropped;
    endfunction

    // Flush whose place in the stream is uncertain: whatever is held may or may
    // not be sent, in order, and what it would count is uncertain
    function void flush_soft();
      force_mode = 1;
      soft_mode = 1;
      released_to = 64'h7FFF_FFFF_FFFF_FFFF;
      process();
      soft_mode = 0;
      force_mode = 0;
      finish_flush();
    endfunction

    function void finish_flush();
      reset_stream();
      epoch++;
    endfunction
  endclass

endpackage
