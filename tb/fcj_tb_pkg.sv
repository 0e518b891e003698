// Stream generator, line monitor and scoreboard of one lane direction
package fcj_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fcj_ref_pkg::*;

  int fail_count;
  int test_fail_base = 0;

  // Each test of a run shows its own first 40 failures
  function automatic void tb_fail(string msg);
    fail_count++;
    if (fail_count - test_fail_base <= 40) $display("[%0.3f ns] FAIL %s", $realtime, msg);
    if (fail_count - test_fail_base == 40) $display("[%0.3f ns] later failures are counted, not shown", $realtime);
  endfunction

  function automatic void tb_note(string msg);
    $display("[%0.3f ns] %s", $realtime, msg);
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return int'($urandom % 1000) < per_mille;
  endfunction

  typedef struct {
    word_t w;
    bit fill;
    bit cerr;
    block_t raw;
    bit uncertain;
    bit crc_gap;
    bit abortable;
    int gap_after;
  } gen_word_t;

  typedef struct {
    word_t w[2];
    bit fill[2];
    bit cerr;
    block_t raw;
    bit uncertain;
    bit crc_gap;
    bit abortable;
    int gap_after;
  } gen_block_t;

  // Block that no decoder may accept
  function automatic block_t bad_block();
    bit [63:0] p;
    p = {$urandom, $urandom};
    case ($urandom % 4)
      0: return {p, 2'b00};
      1: return {p, 2'b11};
      2: begin
        while (p[7:0] == 8'h1E || p[7:0] == 8'h78 || p[7:0] == 8'hFF) p[7:0] = $urandom;
        return {p, 2'b01};
      end
      default: begin
        p[7:0] = 8'h1E;
        if (p[63:56] == 0) p[63:56] = 8'h01;
        return {p, 2'b01};
      end
    endcase
  endfunction

  function automatic word_t other_os();
    bit [7:0] b1, b2;
    if (chance(500)) begin
      b2 = $urandom;
      if (b2 == 8'hFF) b2 = 8'hA5;
      return make_os(8'h94, b2, b2);
    end
    do b1 = $urandom;
    while (b1 == 8'hB5 || b1 == 8'h95 || b1 == 8'h8A || b1 == 8'h94 || b1 == 8'hFE);
    b2 = $urandom;
    return make_os(b1, b2, b2);
  endfunction

  class fcj_dir_bench;
    bit dir = 0;
    string name;
    fcj_dir_model model;
    fcj_scrambler rx_scr;
    fcj_scrambler tx_desc;

    // generator profile
    bit traffic = 0;
    bit quiet = 0;
    int pay_min = 0;
    int pay_max = 40;
    int gap_min = 2;
    int gap_max = 20;
    int p_rrdy = 200;
    int rrdy_max = 3;
    int p_other = 30;
    int p_cerr = 10;
    int p_short = 30;
    int p_hit = 500;
    int p_long_idle = 0;
    bit min_frames = 0;
    int burst_min = 0;
    int burst_max = 0;
    bit invariant = 0;
    int inv_rule = -1;
    rule_t inv_rules[MAX_RULES];
    int late_frames = 0;
    int late_gap_min = 1;
    int late_gap_max = 1;
    int late_every = 1;
    int late_made = 0;
    bit late_on_hit = 0;
    int crc_gap_frames = 0;
    int crc_gap_made = 0;
    int crc_gap_max = 4;
    int gap1_frames = 0;
    int gap1_made = 0;
    int gap_blocks = 0;
    int gap_valid_low = 0;
    bit dense_short = 0;
    int dense_max = 16;
    bit keep_deletable = 0;
    int insert_debt = 0;
    bit no_eofa = 0;
    int short_space = 0;
    int since_short = 1 << 20;
    int spaced_rule = -1;
    bit spaced_hold = 0;
    real pair_ns = 1000.0 / 425.0;
    real slot_ns = 40.0;
    real slot_guard_ns = 10.0;
    longint last_slot = -1;
    gen_word_t wq[$];
    bit tail_odd = 0;
    longint frames_made = 0;
    int burst_left = 0;

    // driver state
    longint blk_idx = 0;
    longint last_pair_end = -1;
    int delay = 0;
    int cw_phase = 0;
    longint cw_sent = 0;
    longint cw_unc = 0;
    bit cw_window = 0;
    longint quiet_blocks = 0;
    bit sending_frame = 0;
    bit last_pair_safe = 0;
    int gap_pending = 0;
    word_t junk[$];
    int junk_allow = 0;
    longint pairs_sent = 0;
    int last_cw_kind = 0;

    // scoreboard and line checks
    real old_deadline = 0.0;
    bit skip_mode = 0;
    word_t skip_pend[$];
    bit abort_drop = 0;
    bit last_abortable = 0;
    real tol_until = 0.0;
    bit tol_sof = 0;
    bit line_open = 0;
    bit line_loose = 0;
    bit item_loose = 0;
    bit item_ends_open = 0;
    int line_data = 0;
    longint words_matched = 0;
    longint words_skipped = 0;
    longint frames_tx = 0;
    longint aborts_tx = 0;
    longint aborts_allowed = 0;
    longint alt_used = 0;
    longint crc_plain = 0;
    longint crc_inverted = 0;
    longint crc_inv_at[2] = '{0, 0};
    longint crc_gap_inverted = 0;
    longint crc_gap_aborts = 0;
    longint crc_gap_lost = 0;
    int last_crc_gap = 0;
    int mismatches = 0;

    // Frames that may also leave discarded whole, for a rule word that changes
    // while their headers are compared
    bit either_discard = 0;
    longint either_dropped = 0;
    int either_streak = 0;
    int either_sof_frame = -1;
    int either_sof_epoch = 0;
    word_t either_sof_word;

    // Words the lane changed where the model keeps them
    longint crc_unasked = 0;
    longint eofni_unasked = 0;

    bit lat_on = 0;
    real lat_max = 0.0;
    real lat_min = 1.0e9;
    real lat_sum = 0.0;
    longint lat_n = 0;
    bit dly_on = 0;
    real dly_sum = 0.0;
    longint dly_n = 0;
    longint dly_min = 0;
    longint dly_max = 0;

    bit cap_on = 0;
    longint cap_blocks = 0;

    // fill blocks at the pins against the model's rewritten blocks
    bit ft_on = 0;
    bit ft_started = 0;
    longint ft_ins = 0;
    longint ft_del = 0;
    bit [65:0] ft_last_fill = {OS_IDLE, OS_IDLE};
    bit [65:0] ft_gap[$];

    bit cw_seen = 0;
    int cw_gap = 0;
    longint tx_pairs = 0;
    longint tx_blocks = 0;

    // flushed blocks expected by the bench
    longint fl_lo = 0;
    longint fl_hi = 0;
    bit fl_unknown = 0;

    // underflows expected by the bench
    longint uf_lo = 0;
    longint uf_hi = 0;
    bit uf_unknown = 0;

    function new(bit d);
      dir = d;
      name = d ? "B" : "A";
      model = new(d);
      rx_scr = new;
      tx_desc = new;
      rx_scr.hist = {$urandom, $urandom};
      cw_phase = urange(0, 39);
    endfunction

    // Generator

    function void push_word(word_t w, bit fill = 0, bit unc = 0, int gap = 0);
      gen_word_t g;
      g = '{default: 0};
      g.w = w;
      g.fill = fill;
      g.uncertain = unc;
      g.gap_after = gap;
      wq.push_back(g);
      tail_odd = !tail_odd;
    endfunction

    function void push_fill(int n);
      repeat (n) push_word(OS_IDLE, 1);
    endfunction

    function void push_cerr();
      gen_word_t g;
      if (tail_odd) push_fill(1);
      g = '{default: 0};
      g.cerr = 1;
      g.raw = bad_block();
      wq.push_back(g);
    endfunction

    function bit [5:0][31:0] make_header();
      bit [5:0][31:0] h;
      int cand[$];
      int r;
      for (int i = 0; i < 6; i++) h[i] = $urandom;
      if (!invariant && chance(p_hit)) begin
        for (int i = 0; i < model.num_rules; i++)
          if (model.rules[i].enable && (dir ? model.rules[i].dir_b : model.rules[i].dir_a)) cand.push_back(i);
        if (cand.size() > 0) begin
          repeat (chance(300) ? 2 : 1) begin
            r = cand[urange(0, cand.size() - 1)];
            for (int i = 0; i < 6; i++)
              h[i] = (h[i] & ~model.rules[r].mask[i]) | (model.rules[r].value[i] & model.rules[r].mask[i]);
          end
        end
      end
      if (invariant) begin
        for (int tries = 0; tries < 100; tries++) begin
          int v_now = model.verdict(h);
          int v_alt = model.verdict_with(inv_rules, h);
          if (v_now == v_alt && v_now != inv_rule) break;
          for (int i = 0; i < 6; i++) h[i] = $urandom;
        end
      end
      if (spaced_rule >= 0) h = space_header(h);
      return h;
    endfunction

    // The two directions' compare order of headers that can hit the spaced rule
    // must be known, so each direction sends one such header per slot of its own,
    // direction A in even and B in odd slots, and none near a slot's edge. The
    // header's last word is due after the words already queued, 4 words a pair.
    // Elsewhere a masked bit is turned so that the header misses the rule.
    function bit [5:0][31:0] space_header(bit [5:0][31:0] h);
      rule_t r = model.rules[spaced_rule];
      longint words = 0;
      longint slot;
      real due;
      bit hits = 1;
      foreach (wq[i]) words += wq[i].cerr ? 2 : 1;
      due = $realtime + real'((words + 7) / 4) * pair_ns;
      slot = longint'($floor(due / slot_ns));
      if (!spaced_hold && slot % 2 == longint'(dir) && slot != last_slot &&
          due - real'(slot) * slot_ns > slot_guard_ns && real'(slot + 1) * slot_ns - due > slot_guard_ns) begin
        for (int i = 0; i < 6; i++) h[i] = (h[i] & ~r.mask[i]) | (r.value[i] & r.mask[i]);
        last_slot = slot;
        return h;
      end
      for (int i = 0; i < 6; i++) if (((h[i] ^ r.value[i]) & r.mask[i]) != 0) hits = 0;
      if (hits)
        for (int i = 0; i < 6; i++)
          if (r.mask[i] != 0) begin
            for (int b = 31; b >= 0; b--)
              if (r.mask[i][b]) begin
                h[i][b] = !h[i][b];
                break;
              end
            break;
          end
      return h;
    endfunction

    function word_t pick_sof();
      case ($urandom % 4)
        0: return OS_SOFI3;
        1: return OS_SOFN3;
        2: return OS_SOFI2;
        default: return OS_SOFN2;
      endcase
    endfunction

    function word_t pick_eof();
      int x = $urandom % 100;
      if (x < 45) return OS_EOFT;
      if (x < 90 || no_eofa) return OS_EOFN;
      if (x < 95) return OS_EOFNI;
      return OS_EOFA;
    endfunction

    function void push_frame();
      bit [5:0][31:0] h;
      int pay;
      bit second;
      bit unc;
      bit gapped;
      int gap_word;
      int gap;
      int sof_at;
      longint slot_before = last_slot;
      unc = late_frames > late_made && (frames_made % late_every) == 0;
      gapped = 0;
      if (!unc && crc_gap_made < crc_gap_frames) gapped = chance(300);
      // fill ahead lets the clock compensation bring the FIFO up before the gap
      if (gapped) push_fill(80);
      if (unc) begin
        // A header gap right behind an EOF in word 0 would hold that EOF back until
        // the CRC block has left the verdict line, so two fill words keep them apart
        push_fill(2);
        gap_word = urange(1, 4);
        gap = urange(late_gap_min, late_gap_max);
        late_made++;
      end else if (late_on_hit)
        push_fill(2);
      frames_made++;
      push_word(pick_sof(), 0, unc);
      wq[$].crc_gap = gapped;
      sof_at = wq.size() - 1;
      if (!unc && !gapped && !min_frames && since_short >= short_space && chance(p_short)) begin
        since_short = 0;
        repeat (urange(0, 5)) push_word({1'b0, 32'($urandom)});
        push_word(pick_eof());
        return;
      end
      since_short++;
      h = make_header();
      // With late_on_hit only the headers made to hit the spaced rule get a gap
      if (late_on_hit && !unc && !gapped && last_slot != slot_before) begin
        unc = 1;
        wq[sof_at].uncertain = 1;
        gap_word = urange(1, 4);
        gap = urange(late_gap_min, late_gap_max);
        late_made++;
      end
      // R_RDYs that an insert rule will put into the next gaps' fill blocks
      if (keep_deletable) begin
        int v = model.verdict(h);
        if (v >= 0 && model.rules[v].action == ACT_INSERT) begin
          insert_debt += model.rules[v].count;
          if (insert_debt > 255) insert_debt = 255;
        end
      end
      for (int i = 0; i < 6; i++) push_word({1'b0, h[i]}, 0, 0, (unc && i == gap_word) ? gap : 0);
      pay = min_frames ? 0 : urange(pay_min, pay_max);
      // Receive valid low for one pair somewhere after the header. Block n leaves the
      // delay buffer when block n+D+2 arrives, so the gap reaches the buffer output
      // D+2 blocks early. Starting it 2D+3 words into the payload keeps it behind the
      // header's last block there, where it cannot delay the verdict.
      if (!unc && !gapped && gap1_made < gap1_frames && pay >= 2 * delay + 5) begin
        gap_word = urange(2 * delay + 3, pay - 2);
        gap1_made++;
      end else
        gap_word = -1;
      for (int i = 0; i < pay; i++) push_word({1'b0, 32'($urandom)}, 0, 0, (i == gap_word) ? 1 : 0);
      if (gapped) begin
        // The CRC word goes last in block 1 of a pair and the EOF first in the next
        // pair. At D = 0 the buffer lets the CRC block go as that next pair arrives,
        // so valid dropped after it opens a gap of blocks between the CRC and the EOF.
        while (!(next_word_place(second) % 2 == 1 && second)) push_word({1'b0, 32'($urandom)});
        push_word({1'b0, 32'($urandom)});
        push_word(pick_eof());
        push_fill(2);
        gap = crc_gap_pairs();
        push_word(OS_IDLE, 1, 0, gap);
        crc_gap_made++;
        return;
      end
      push_word({1'b0, 32'($urandom)});
      push_word(unc ? OS_EOFN : pick_eof());
    endfunction

    // Half the gaps short, each of which the CRC block waits out in the line, and
    // half from 5 pairs up to the longest asked for
    function int crc_gap_pairs();
      if (crc_gap_max > 4 && chance(500)) return urange(5, crc_gap_max);
      return chance(700) ? 3 : urange(1, 4);
    endfunction

    // A frame with header word 0 as given and pay payload words. With gap_at of 0
    // or more the receive valid drops for gap pairs after the pair that holds
    // that word of the frame (the SOF is word 0).
    function void push_set_frame(bit [31:0] word0, int pay, word_t eof = OS_EOFN, bit abortable = 0,
                                 int gap_at = -1, int gap = 0);
      int n = 0;
      frames_made++;
      push_word(pick_sof(), 0, 0, (gap_at == 0) ? gap : 0);
      wq[$].abortable = abortable;
      repeat (pay + 7) begin
        n++;
        push_word({1'b0, (n == 1) ? word0 : 32'($urandom)}, 0, 0, (n == gap_at) ? gap : 0);
      end
      push_word(eof);
    endfunction

    // Whole fill blocks from a block boundary
    function void push_fill_blocks(int blocks, int gap = 0);
      if (tail_odd) push_fill(1);
      if (blocks == 0) return;
      push_fill(2 * blocks - 1);
      push_word(OS_IDLE, 1, 0, gap);
    endfunction

    // Frames shorter than a header, back to back: one block (SOF, EOF) or two
    // blocks (SOF, data, data, EOF)
    function void push_short_run(int frames);
      if (tail_odd) push_fill(1);
      repeat (frames) begin
        frames_made++;
        push_word(pick_sof());
        if (chance(500)) begin
          push_word({1'b0, 32'($urandom)});
          push_word({1'b0, 32'($urandom)});
        end
        push_word(pick_eof());
      end
    endfunction

    // Block index and word place of the next word pushed
    function longint next_word_place(output bit second);
      longint words = 0;
      foreach (wq[i]) words += wq[i].cerr ? 2 : 1;
      second = words[0];
      return blk_idx + words / 2;
    endfunction

    function void push_gap();
      int n = urange(gap_min, gap_max);
      int start = wq.size();
      bit start_odd = tail_odd;
      // whole fill blocks only, as many as the profile asks for
      if (gap_blocks > 0) begin
        if (tail_odd) push_fill(1);
        push_fill(2 * gap_blocks - 1);
        push_word(OS_IDLE, 1, 0, (gap_valid_low > 0) ? urange(1, gap_valid_low) : 0);
        return;
      end
      if (p_long_idle > 0 && chance(p_long_idle)) n += urange(80, 200);
      if (n > 0) push_fill(urange(0, n));
      if (chance(p_rrdy)) begin
        repeat (urange(1, rrdy_max)) begin
          push_word(OS_RRDY);
          if (chance(300)) push_fill(1);
        end
      end
      if (chance(p_other)) push_word(other_os());
      if (chance(p_cerr)) push_cerr();
      if (n > 0) push_fill(urange(0, n));
      if (keep_deletable) keep_two_deletable(start, start_odd);
    endfunction

    // The interface's ready pattern holds only while each gap keeps two fill
    // blocks that no rule gives an R_RDY, so the gap is made long enough
    function void keep_two_deletable(int start, bit start_odd);
      int blocks = 0;
      bit odd = start_odd;
      bit first_fill = 0;
      for (int i = start; i < wq.size(); i++) begin
        if (wq[i].cerr) begin
          odd = 0;
          continue;
        end
        if (!odd) first_fill = wq[i].fill;
        else if (first_fill && wq[i].fill) blocks++;
        odd = !odd;
      end
      if (blocks < insert_debt + 2) begin
        if (tail_odd) push_fill(1);
        push_fill(2 * (insert_debt + 2 - blocks));
      end
      insert_debt = 0;
    endfunction

    function void gen_more();
      if (quiet || !traffic) begin
        push_fill(8);
        return;
      end
      if (dense_short) begin
        push_gap();
        push_short_run(urange(1, dense_max));
        push_frame();
        return;
      end
      if (burst_max > 0) begin
        if (burst_left == 0) begin
          push_gap();
          burst_left = urange(burst_min, burst_max);
        end
        burst_left--;
        push_frame();
        return;
      end
      push_gap();
      push_frame();
    endfunction

    // Drop what is left of the stream, as a PHY does after losing the link
    function void abort_stream();
      wq.delete();
      tail_odd = 0;
      burst_left = 0;
    endfunction

    function bit queued_traffic();
      foreach (wq[i]) if (!wq[i].fill) return 1;
      return 0;
    endfunction

    function gen_block_t next_block();
      gen_block_t b;
      gen_word_t g0, g1;
      b = '{default: 0};
      while (wq.size() == 0 || (!wq[0].cerr && wq.size() < 2)) gen_more();
      if (wq[0].cerr) begin
        g0 = wq.pop_front();
        b.cerr = 1;
        b.raw = g0.raw;
        b.w[0] = OS_ERROR;
        b.w[1] = OS_ERROR;
        return b;
      end
      g0 = wq.pop_front();
      g1 = wq.pop_front();
      b.w[0] = g0.w;
      b.w[1] = g1.w;
      b.fill[0] = g0.fill;
      b.fill[1] = g1.fill;
      b.uncertain = g0.uncertain || g1.uncertain;
      b.crc_gap = g0.crc_gap || g1.crc_gap;
      b.abortable = g0.abortable || g1.abortable;
      b.gap_after = (g0.gap_after > g1.gap_after) ? g0.gap_after : g1.gap_after;
      return b;
    endfunction

    // Fill words take IDLE or ARB(ff). In a quiet stretch the choice makes the
    // type byte of the next block, whatever fill it carries, a code error for a
    // descrambler that has just been cleared, so that the block after a flush is
    // never taken for a frame delimiter. That byte depends only on the history.
    function gen_block_t choose_fill(gen_block_t b);
      fcj_scrambler trial;
      word_t c0, c1;
      block_t line, cold;
      int start;
      for (int k = 0; k < 2; k++)
        if (b.fill[k]) b.w[k] = chance(700) ? OS_IDLE : OS_ARBFF;
      if (!(quiet && b.fill[0] && b.fill[1])) return b;
      trial = new;
      start = urange(0, 3);
      for (int v = 0; v < 4; v++) begin
        int n = (start + v) % 4;
        c0 = n[0] ? OS_ARBFF : OS_IDLE;
        c1 = n[1] ? OS_ARBFF : OS_IDLE;
        trial.hist = rx_scr.hist;
        void'(trial.scramble_block(encode_block(c0, c1)));
        line = trial.scramble_block(encode_block(OS_IDLE, OS_IDLE));
        cold = cold_descramble(line);
        if (!(cold[9:2] inside {8'h1E, 8'h78, 8'hFF})) begin
          b.w[0] = c0;
          b.w[1] = c1;
          return b;
        end
      end
      return b;
    endfunction

    function void note_junk(block_t line);
      word_t c0, c1;
      if (decode_block(cold_descramble(line), c0, c1)) begin
        if (!is_fill(c0)) junk.push_back(c0);
        if (!is_fill(c1)) junk.push_back(c1);
        // kept for longer than the delay buffer holds the block
        while (junk.size() > 4096) void'(junk.pop_front());
      end
    endfunction

    // A pair reaches the buffer one receive edge after the pins take it, so what
    // it releases is released at the next falling edge, and never if the clock stops
    function void release_sent();
      if (last_pair_end >= 0) model.release_upto(last_pair_end - delay - 2);
    endfunction

    // One receive pair: returns the line data and the codeword marker
    function void make_pair(real t_sample, output bit [131:0] data, output bit cw);
      gen_block_t gb;
      block_t blk, line;
      bit safe = 1;
      release_sent();
      data = '0;
      for (int j = 0; j < 2; j++) begin
        gb = next_block();
        gb = choose_fill(gb);
        blk = gb.cerr ? gb.raw : encode_block(gb.w[0], gb.w[1]);
        line = rx_scr.scramble_block(blk);
        note_junk(line);
        data[66*j +: 66] = line;
        model.mark_uncertain = gb.uncertain;
        model.mark_crc_gap = gb.crc_gap;
        model.mark_abortable = gb.abortable;
        model.push_block(gb.w[0], gb.w[1], gb.cerr, t_sample, blk_idx);
        model.mark_uncertain = 0;
        model.mark_crc_gap = 0;
        model.mark_abortable = 0;
        if (gb.gap_after > gap_pending) gap_pending = gb.gap_after;
        if (!gb.cerr && is_fill(gb.w[0]) && is_fill(gb.w[1])) quiet_blocks++;
        else quiet_blocks = 0;
        for (int k = 0; k < 2; k++) begin
          kind_e kd = gb.cerr ? K_ERROR : word_kind(gb.w[k]);
          if (kd == K_SOF) sending_frame = 1;
          if (kd == K_EOF) sending_frame = 0;
          if (kd != K_DATA) safe = 0;
        end
        blk_idx++;
      end
      pairs_sent++;
      cw = (cw_phase == 0);
      cw_phase = (cw_phase + 1) % 40;
      last_cw_kind = 0;
      last_pair_end = blk_idx - 1;
      if (cw) begin
        last_cw_kind = cw_window ? 2 : 1;
        if (cw_window) cw_unc++;
        else cw_sent++;
      end
      last_pair_safe = safe && !cw && sending_frame;
    endfunction

    // Scoreboard

    function void purge_old(bit force_all);
      while (model.out_q.size() > 0 && model.out_q[0].truncatable &&
             (force_all || $realtime > old_deadline)) begin
        void'(model.out_q.pop_front());
        words_skipped++;
      end
    endfunction

    function bit junk_ok(word_t w);
      if (junk_allow <= 0) return 0;
      if (w == OS_ERROR) begin
        junk_allow--;
        return 1;
      end
      foreach (junk[i])
        if (junk[i] == w) begin
          junk_allow--;
          return 1;
        end
      return 0;
    endfunction

    function void account(exp_item_t it, word_t w, real t_launch, longint rx_newest);
      real lat;
      longint k;
      words_matched++;
      if (it.has_alt && w == it.alt && w != it.w) alt_used++;
      if (it.is_crc) begin
        if (w == it.w) begin
          crc_inverted++;
          crc_inv_at[it.pos]++;
          if (it.crc_gap) crc_gap_inverted++;
        end else
          crc_plain++;
      end
      if (lat_on) begin
        lat = t_launch - it.t_rx;
        if (lat > lat_max) lat_max = lat;
        if (lat < lat_min) lat_min = lat;
        lat_sum += lat;
        lat_n++;
      end
      if (dly_on) begin
        k = rx_newest - it.blk;
        if (dly_n == 0 || k < dly_min) dly_min = k;
        if (dly_n == 0 || k > dly_max) dly_max = k;
        dly_sum += real'(k);
        dly_n++;
      end
    endfunction

    // After an abort the transmit side drops the blocks that continue the frame
    function void drop_aborted();
      while (abort_drop && model.out_q.size() > 0) begin
        if (!model.out_q[0].blk_cont) begin
          abort_drop = 0;
          return;
        end
        void'(model.out_q.pop_front());
        words_skipped++;
      end
    endfunction

    function bit match(word_t w, bit was_open, real t_launch, longint rx_newest);
      exp_item_t it;
      item_loose = 0;
      item_ends_open = 0;
      purge_old(0);
      drop_aborted();
      if (skip_mode) return skip_match(w, t_launch, rx_newest);
      forever begin
        if (model.out_q.size() == 0) begin
          // Valid dropped before the EOF may run the FIFO empty and close the frame,
          // before the CRC block, which waits for the EOF, or after it
          if (w == OS_EOFA && was_open && last_crc_gap != 0) begin
            abort_drop = 1;
            if (last_crc_gap == 1) crc_gap_lost++;
            else crc_gap_aborts++;
            last_crc_gap = 0;
            return 0;
          end
          if (w == OS_EOFA && was_open && (last_abortable || $realtime < tol_until)) begin
            abort_drop = 1;
            aborts_allowed++;
            return 0;
          end
          if (junk_ok(w)) return 1;
          mismatches++;
          tb_fail($sformatf("tx%s: unexpected word %s, nothing expected", name, word_str(w)));
          return 0;
        end
        it = model.out_q[0];
        if (w == it.w || (it.has_alt && w == it.alt)) begin
          void'(model.out_q.pop_front());
          account(it, w, t_launch, rx_newest);
          item_loose = it.loose;
          item_ends_open = it.ends_open;
          last_abortable = it.abortable;
          if (either_discard) note_either(it, w);
          // 1 inside a frame with a gap before its EOF, 2 once its CRC word is sent
          if (!it.crc_gap || word_kind(it.w) == K_EOF) last_crc_gap = 0;
          else last_crc_gap = it.is_crc ? 2 : 1;
          if (skip_mode && word_kind(w) == K_SOF) skip_mode = 0;
          return 0;
        end
        if (it.truncatable) begin
          if (w == OS_EOFA && was_open) begin
            purge_old(1);
            aborts_allowed++;
            return 0;
          end
          purge_old(1);
          continue;
        end
        // the same with the CRC block or the EOF already expected
        if (it.crc_gap && w == OS_EOFA && was_open &&
            (it.is_crc || word_kind(it.w) == K_EOF ||
             (model.out_q.size() > 1 && model.out_q[1].is_crc && model.out_q[1].blk == it.blk))) begin
          if (word_kind(it.w) == K_EOF) crc_gap_aborts++;
          else crc_gap_lost++;
          last_crc_gap = 0;
          abort_drop = 1;
          drop_aborted();
          return 0;
        end
        if (it.abortable && w == OS_EOFA && was_open) begin
          abort_drop = 1;
          drop_aborted();
          aborts_allowed++;
          return 0;
        end
        // a reset of the transmit read side may close the frame on the line
        if (w == OS_EOFA && was_open && $realtime < tol_until) begin
          aborts_allowed++;
          return 0;
        end
        if (junk_ok(w)) return 1;
        if (either_discard && either_drop(it, w)) continue;
        if (unasked_change(it, w)) return 0;
        mismatches++;
        tb_fail($sformatf("tx%s: word %s where %s was expected (block %0d, received at %0.3f ns)",
                          name, word_str(w), word_str(it.w), it.blk, it.t_rx));
        for (int j = 1; j < model.out_q.size() && j < 64; j++)
          if (model.out_q[j].w == w) begin
            repeat (j + 1) void'(model.out_q.pop_front());
            return 0;
          end
        return 0;
      end
    endfunction

    function void note_either(exp_item_t it, word_t w);
      either_streak = 0;
      if (word_kind(w) == K_SOF) begin
        either_sof_frame = it.frame;
        either_sof_epoch = it.epoch;
        either_sof_word = w;
      end else
        either_sof_frame = -1;
    endfunction

    function void drop_frame(int fid, int ep);
      while (model.out_q.size() > 0 && model.out_q[0].frame == fid && model.out_q[0].epoch == ep) begin
        void'(model.out_q.pop_front());
        words_skipped++;
      end
      either_dropped++;
      either_streak++;
    endfunction

    // A frame that does not come was discarded whole. If only its SOF has been
    // matched, that SOF was a later frame's, since SOF words repeat, so it goes
    // to the first later frame that starts with the same word.
    function bit either_drop(exp_item_t it, word_t w);
      bit sof_only;
      exp_item_t next;
      if (it.frame < 0 || either_streak > 256) return 0;
      sof_only = either_sof_frame == it.frame && either_sof_epoch == it.epoch;
      if (!sof_only) begin
        if (word_kind(it.w) != K_SOF || word_kind(w) == K_DATA || word_kind(w) == K_EOF) return 0;
        drop_frame(it.frame, it.epoch);
        return 1;
      end
      drop_frame(it.frame, it.epoch);
      either_sof_frame = -1;
      while (model.out_q.size() > 0 && model.out_q[0].frame >= 0 && either_streak <= 256) begin
        next = model.out_q[0];
        if (next.w == either_sof_word) begin
          void'(model.out_q.pop_front());
          either_sof_frame = next.frame;
          either_sof_epoch = next.epoch;
          return 1;
        end
        drop_frame(next.frame, next.epoch);
      end
      return 0;
    endfunction

    // An inverted CRC word or an EOFni that the model does not give, named
    function bit unasked_change(exp_item_t it, word_t w);
      bit crc_place = model.out_q.size() > 1 && model.out_q[1].frame == it.frame && it.frame >= 0 &&
                      model.out_q[1].epoch == it.epoch && word_kind(model.out_q[1].w) == K_EOF;
      if (crc_place && !it.is_crc && word_kind(it.w) == K_DATA && w == {1'b0, ~it.w[31:0]}) begin
        crc_unasked++;
        mismatches++;
        tb_fail($sformatf("tx%s: frame leaves with its CRC word inverted, %08h received and %08h sent (block %0d), though no verdict asks for a CRC corruption",
                          name, it.w[31:0], w[31:0], it.blk));
        void'(model.out_q.pop_front());
        return 1;
      end
      if (w == OS_EOFNI && word_kind(it.w) == K_EOF && it.w != OS_EOFNI && !(it.has_alt && it.alt == OS_EOFNI)) begin
        eofni_unasked++;
        mismatches++;
        tb_fail($sformatf("tx%s: frame leaves with its EOF made EOFni, %s received (block %0d), though no verdict asks for an invalidation",
                          name, word_str(it.w), it.blk));
        void'(model.out_q.pop_front());
        return 1;
      end
      return 0;
    endfunction

    // After a gap in the stream, find where it goes on: ordered sets repeat, so
    // they wait for the next data word, whose random value pins the place
    function bit skip_match(word_t w, real t_launch, longint rx_newest);
      word_t pend[$];
      if (word_kind(w) != K_DATA) begin
        skip_pend.push_back(w);
        if (skip_pend.size() > 16) begin
          tb_fail($sformatf("tx%s: no data word to place the stream after a gap", name));
          skip_pend.delete();
        end
        return 0;
      end
      // error words may be what a cleared descrambler made of a block
      pend = skip_pend;
      if (!skip_place(pend, w, t_launch, rx_newest)) begin
        pend.delete();
        foreach (skip_pend[k])
          if (!(word_kind(skip_pend[k]) == K_ERROR && junk_ok(skip_pend[k]))) pend.push_back(skip_pend[k]);
        if (!skip_place(pend, w, t_launch, rx_newest)) begin
          mismatches++;
          tb_fail($sformatf("tx%s: word %s not found after a gap in the stream", name, word_str(w)));
        end
      end
      skip_pend.delete();
      return 0;
    endfunction

    function bit skip_place(word_t pend[$], word_t w, real t_launch, longint rx_newest);
      int n = pend.size();
      bit sof_seen = 0;
      exp_item_t it;
      for (int j = n; j < model.out_q.size() && j < 1200; j++) begin
        bit ok = model.out_q[j].w == w;
        for (int k = 0; k < n && ok; k++) ok = model.out_q[j - n + k].w == pend[k];
        if (!ok) continue;
        repeat (j - n) void'(model.out_q.pop_front());
        words_skipped += j - n;
        for (int k = 0; k <= n; k++) begin
          it = model.out_q.pop_front();
          account(it, it.w, t_launch, rx_newest);
          if (word_kind(it.w) == K_SOF) sof_seen = 1;
        end
        if (sof_seen) skip_mode = 0;
        return 1;
      end
      return 0;
    endfunction

    function void observe(word_t w, real t_launch, longint rx_newest);
      kind_e kd = word_kind(w);
      bit tol = ($realtime < tol_until) || tol_sof;
      bit was_open = line_open;
      item_loose = 0;
      item_ends_open = 0;
      // junk from the block after a flush leaves the line's frame state alone
      if (!is_fill(w) && match(w, was_open, t_launch, rx_newest)) return;
      // A frame that the received stream leaves without its EOF goes out so, and
      // the next SOF ends it
      if (kd != K_SOF && item_loose) line_loose = 1;
      case (kd)
        K_SOF: begin
          if (line_open && !tol && !line_loose && !item_ends_open)
            tb_fail($sformatf("tx%s: SOF inside an open frame", name));
          line_open = 1;
          line_loose = item_loose;
          line_data = 0;
          tol_sof = 0;
          frames_tx++;
        end
        K_DATA: begin
          if (!line_open && !tol) tb_fail($sformatf("tx%s: data word %s outside a frame", name, word_str(w)));
          line_data++;
        end
        K_EOF: begin
          if (!line_open && !tol) tb_fail($sformatf("tx%s: %s outside a frame", name, word_str(w)));
          if (w == OS_EOFA) aborts_tx++;
          line_open = 0;
          line_loose = 0;
        end
        default: begin
          if (line_open && !tol && !line_loose)
            tb_fail($sformatf("tx%s: frame not closed by an EOF after its last data word (%s follows)",
                              name, word_str(w)));
          if (!line_loose) line_open = 0;
        end
      endcase
    endfunction

    // Clock compensation at the pins. The non-fill blocks sent are the model's, one
    // for one, and the fill blocks between two of them are the model's fill blocks
    // of that gap, less those deleted or with copies of the last fill block sent
    // added. A gap may hold deletions or insertions; a run that needs both kinds
    // counted apart keeps its gaps too short for both.
    function void track_block(word_t w0, word_t w1);
      bit [65:0] sent = {w1, w0};
      bit [65:0] expected;
      bit [65:0] came[$];
      if (!ft_on) return;
      if (!ft_started) begin
        if (word_kind(w0) != K_SOF && word_kind(w1) != K_SOF) begin
          if (is_fill(w0) && is_fill(w1)) ft_last_fill = sent;
          return;
        end
        while (model.blk_out.size() > 0 && word_kind(model.blk_out[0].w[0]) != K_SOF &&
               word_kind(model.blk_out[0].w[1]) != K_SOF)
          void'(model.blk_out.pop_front());
        ft_started = 1;
        ft_gap.delete();
      end
      if (is_fill(w0) && is_fill(w1)) begin
        ft_gap.push_back(sent);
        return;
      end
      while (model.blk_out.size() > 0 && is_fill(model.blk_out[0].w[0]) && is_fill(model.blk_out[0].w[1])) begin
        came.push_back({model.blk_out[0].w[1], model.blk_out[0].w[0]});
        void'(model.blk_out.pop_front());
      end
      if (model.blk_out.size() == 0) begin
        tb_fail($sformatf("tx%s: block %s %s sent, none expected", name, word_str(w0), word_str(w1)));
        ft_on = 0;
        return;
      end
      expected = {model.blk_out[0].w[1], model.blk_out[0].w[0]};
      void'(model.blk_out.pop_front());
      if (sent != expected)
        tb_fail($sformatf("tx%s: block %s %s where %s %s was expected", name, word_str(w0), word_str(w1),
                          word_str(expected[32:0]), word_str(expected[65:33])));
      settle_gap(came);
    endfunction

    function void settle_gap(bit [65:0] came[$]);
      int sent_n = ft_gap.size();
      int came_n = came.size();
      int j = 0;
      bit ok = 1;
      bit [65:0] last = ft_last_fill;
      if (sent_n >= came_n) begin
        foreach (ft_gap[i]) begin
          if (j < came_n && ft_gap[i] == came[j]) j++;
          else if (ft_gap[i] != last) ok = 0;
          last = ft_gap[i];
        end
        ok = ok && (j == came_n);
        ft_ins += sent_n - came_n;
      end else begin
        foreach (ft_gap[i]) begin
          while (j < came_n && came[j] != ft_gap[i]) j++;
          if (j == came_n) ok = 0;
          else j++;
        end
        ft_del += came_n - sent_n;
      end
      if (!ok)
        tb_fail($sformatf("tx%s: %0d fill blocks sent in a gap of %0d, not the gap's own with deletions or copies",
                          name, sent_n, came_n));
      if (sent_n > 0) ft_last_fill = ft_gap[sent_n - 1];
      ft_gap.delete();
    endfunction

    // One pair taken from the transmit port
    function void tx_pair(bit [131:0] data, bit cw, real t_launch, longint rx_newest, bit checks);
      block_t line, blk;
      word_t w0, w1;
      for (int j = 0; j < 2; j++) begin
        line = data[66*j +: 66];
        blk = tx_desc.descramble_block(line);
        if (!checks) continue;
        tx_blocks++;
        if (!decode_block(blk, w0, w1)) begin
          tb_fail($sformatf("tx%s: code error on the line (block %066b)", name, line));
          continue;
        end
        if (cap_on && !(is_fill(w0) && is_fill(w1))) cap_blocks++;
        observe(w0, t_launch, rx_newest);
        observe(w1, t_launch, rx_newest);
        track_block(w0, w1);
      end
      if (!checks) return;
      tx_pairs++;
      if (cw) begin
        if (cw_seen && cw_gap != 40)
          tb_fail($sformatf("tx%s: codeword marker after %0d pairs", name, cw_gap));
        cw_seen = 1;
        cw_gap = 0;
      end
      cw_gap++;
      if (cw_seen && cw_gap == 41) tb_fail($sformatf("tx%s: codeword marker missing after 40 pairs", name));
    endfunction

    // Events

    // The block after a flush is descrambled from a cleared history and may
    // come out as one code error
    function void event_flush(int line_tol, int fl_extra, real deadline);
      longint dropped;
      dropped = model.flush_cut_tol(line_tol);
      junk_allow += 2;
      model.unc[CNT_CODE_ERR]++;
      old_deadline = deadline;
      fl_lo += dropped;
      fl_hi += dropped + line_tol + fl_extra;
    endfunction

    // A flush in traffic at a place the bench does not know. The compensation keeps
    // the FIFO filled, so no underflow is counted.
    function void event_soft(real deadline);
      model.flush_soft();
      junk_allow += 2;
      model.unc[CNT_CODE_ERR]++;
      old_deadline = deadline;
      fl_unknown = 1;
    endfunction

    function void mark_all_truncatable();
      for (int i = 0; i < model.out_q.size(); i++) model.out_q[i].truncatable = 1;
    endfunction

    function void clear_counts();
      model.reset_counters();
      cw_sent = 0;
      cw_unc = 0;
      fl_lo = 0;
      fl_hi = 0;
      fl_unknown = 0;
      uf_lo = 0;
      uf_hi = 0;
      uf_unknown = 0;
    endfunction

    // The link goes down: the FIFO drains once and counts one underflow. A frame left
    // open by the blocks that have left the buffer stalls, and its closing pair can
    // reach the read side after the FIFO has run empty, which counts a second one.
    function void event_link_down();
      bit stalled = model.p2_fid >= 0 || (model.arrived.size() > 0 && model.arrived[0].idx <= model.released_to);
      uf_lo++;
      uf_hi += stalled ? 2 : 1;
    endfunction

    // The last pair taken before the receive clock stopped is dropped, marker included
    function void drop_pin_pair();
      if (last_cw_kind == 1) cw_sent--;
      if (last_cw_kind == 2) cw_unc--;
      last_cw_kind = 0;
    endfunction
  endclass

endpackage
