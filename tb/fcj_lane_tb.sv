// Khella-FCJ lane testbench
module fcj_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fcj_ref_pkg::*;
  import fcj_tb_pkg::*;

  // Register map
  localparam bit [15:0] R_ID = 16'h0000;
  localparam bit [15:0] R_SCRATCH = 16'h0001;
  localparam bit [15:0] R_GATE_CTRL = 16'h0002;
  localparam bit [15:0] R_STATUS = 16'h0003;
  localparam bit [15:0] R_TRIG_SW = 16'h0004;
  localparam bit [15:0] R_TRIG_IN = 16'h0005;
  localparam bit [15:0] R_RATE_CTRL = 16'h0010;
  localparam bit [15:0] R_RATE_PPM[2] = '{16'h0011, 16'h0014};
  localparam bit [15:0] R_RATE_STATUS[2] = '{16'h0012, 16'h0015};
  localparam bit [15:0] R_RATE_COUNT[2] = '{16'h0013, 16'h0016};
  localparam bit [15:0] R_DIR_BASE[2] = '{16'h1000, 16'h2000};
  localparam bit [15:0] R_RULE_BASE = 16'h3000;
  localparam bit [15:0] R_MATCH_INFO = 16'h3FFF;
  localparam bit [15:0] R_STATS_BASE[2] = '{16'h4000, 16'h4040};
  localparam bit [15:0] R_HITS_BASE[2] = '{16'h4080, 16'h40A0};
  localparam bit [15:0] R_STATS_CTRL = 16'h40FF;
  localparam int ID_VALUE = 32'h46434A31;

  // Minimum reset lengths from the specification's reset table (ns)
  localparam real CORE_RST_MIN = 100.0;
  localparam real RX_RST_MIN = 20.0;
  localparam real TX_RST_MIN = 20.0;
  localparam real CFG_RST_MIN = 100.0;

  localparam int RATE_GATE2 = 23529;

  string counter_name[NUM_COUNTERS] = '{"frames", "jammed", "fill_ins", "fill_del", "rrdy_ins", "rrdy_del",
                                         "code_err", "parity", "overflow", "underflow", "codewords",
                                         "flushed", "late"};

  // Clocks
  real core_period = 1.0;
  real rx_nominal = 1000.0 / 425.0;
  real rx_period[2];
  real tx_period = 1000.0 / 425.0;
  real cfg_period = 20.0;
  bit rx_run[2] = '{1, 1};

  logic core_clk = 0;
  logic tx_clk = 0;
  logic cfg_clk = 0;
  logic rx_clk[2] = '{0, 0};

  // Ports
  logic core_rst_n = 0;
  logic tx_rst_n = 0;
  logic cfg_rst_n = 0;
  logic rx_rst_n[2] = '{0, 0};
  logic [131:0] rx_data[2];
  logic rx_valid[2] = '{0, 0};
  logic rx_cw[2] = '{0, 0};
  logic [131:0] txa_data, txb_data;
  logic txa_cw, txb_cw;
  logic tx_ready[2] = '{1, 1};
  logic [7:0] trig_in = 0;
  logic [7:0] trig_out;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [15:0] scan_out;

  fcj_lane dut (
    .rxa_clk(rx_clk[0]), .rxa_rst_n(rx_rst_n[0]), .rxa_data(rx_data[0]), .rxa_valid(rx_valid[0]),
    .rxa_cw(rx_cw[0]),
    .txb_data(txb_data), .txb_cw(txb_cw), .txb_ready(tx_ready[1]),
    .rxb_clk(rx_clk[1]), .rxb_rst_n(rx_rst_n[1]), .rxb_data(rx_data[1]), .rxb_valid(rx_valid[1]),
    .rxb_cw(rx_cw[1]),
    .txa_data(txa_data), .txa_cw(txa_cw), .txa_ready(tx_ready[0]),
    .trig_in(trig_in), .trig_out(trig_out),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  fcj_dir_bench dirs[2];
  string test_name;
  int jam_rules = 4;
  rule_t hw_rule[MAX_RULES] = '{default: '0};
  bit run_done = 0;
  bit started = 0;
  real run_limit_ns = 200000.0;

  // Clock generators; edges follow absolute times so no drift builds up
  task automatic run_core_clock();
    real next;
    next = $realtime + 0.37;
    forever begin
      next += core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_tx_clock();
    real next;
    next = $realtime + 0.81;
    forever begin
      next += tx_period / 2.0;
      #(next - $realtime);
      tx_clk = ~tx_clk;
    end
  endtask

  task automatic run_cfg_clock();
    real next;
    next = $realtime + 3.3;
    forever begin
      next += cfg_period / 2.0;
      #(next - $realtime);
      cfg_clk = ~cfg_clk;
    end
  endtask

  task automatic run_rx_clock(int d);
    real next;
    next = $realtime + 0.5 + 0.9 * d;
    forever begin
      if (!rx_run[d] && rx_clk[d] == 1'b0) begin
        while (!rx_run[d]) #0.5;
        next = $realtime;
      end
      next += rx_period[d] / 2.0;
      #(next - $realtime);
      rx_clk[d] = ~rx_clk[d];
    end
  endtask

  // Receive drivers: the PHY changes its outputs on the falling edge
  bit rx_hold[2] = '{1, 1};
  real rx_gap_at[2] = '{0.0, 0.0};

  task automatic rx_drive(int d);
    bit [131:0] data;
    bit cw;
    if (!rx_run[d] || rx_hold[d] || dirs[d].gap_pending > 0) begin
      rx_gap_at[d] = $realtime;
      if (rx_run[d]) dirs[d].release_sent();
      if (!rx_hold[d] && dirs[d].gap_pending > 0) dirs[d].gap_pending--;
      rx_valid[d] = 0;
      rx_cw[d] = 0;
      rx_data[d] = {$urandom, $urandom, $urandom, $urandom, $urandom};
      return;
    end
    dirs[d].make_pair($realtime + rx_period[d] / 2.0, data, cw);
    rx_data[d] = data;
    rx_valid[d] = 1;
    rx_cw[d] = cw;
  endtask

  always @(negedge rx_clk[0]) rx_drive(0);
  always @(negedge rx_clk[1]) rx_drive(1);

  // Transmit ports: ready changes on the falling edge, pairs are taken on the rising edge
  logic [131:0] tx_cap[2];
  logic tx_cap_cw[2];
  longint tx_cap_newest[2] = '{0, 0};
  real tx_launch = 0.0;
  bit tx_checks = 0;
  bit tx_in_reset = 0;
  int tx_reset_edges = 0;
  real tx_checks_from = 0.0;
  int ready_rate[2] = '{0, 0};
  int ready_since[2] = '{0, 0};
  int ready_low_left[2] = '{0, 0};
  longint ready_low_edges[2] = '{0, 0};
  longint ready_low_at[2] = '{-1000, -1000};
  longint tx_edges = 0;

  always @(negedge tx_clk) begin
    tx_cap[0] = txa_data;
    tx_cap_cw[0] = txa_cw;
    tx_cap[1] = txb_data;
    tx_cap_cw[1] = txb_cw;
    tx_edges++;
    for (int d = 0; d < 2; d++) begin
      if (dirs[d] != null) tx_cap_newest[d] = dirs[d].blk_idx - 1;
      ready_since[d]++;
      if (ready_low_left[d] > 0) begin
        tx_ready[d] = 0;
        ready_low_left[d]--;
        ready_low_edges[d]++;
        ready_low_at[d] = tx_edges;
      end else if (ready_rate[d] > 0 && ready_since[d] > 300 && chance(ready_rate[d])) begin
        tx_ready[d] = 0;
        ready_since[d] = 0;
        ready_low_at[d] = tx_edges;
      end else
        tx_ready[d] = 1;
    end
  end

  always @(posedge tx_clk) begin
    bit checks;
    if (tx_in_reset) tx_reset_edges++;
    checks = tx_checks && !tx_in_reset && $realtime > tx_checks_from;
    for (int d = 0; d < 2; d++) begin
      if (tx_in_reset && tx_reset_edges > 3 && (tx_cap[d] !== '0 || tx_cap_cw[d] !== 1'b0))
        tb_fail($sformatf("tx%s: pins not 0 during the transmit reset", d ? "B" : "A"));
      if (tx_ready[d] !== 1'b1 || dirs[d] == null) continue;
      if (checks && ($isunknown(tx_cap[d]) || $isunknown(tx_cap_cw[d]))) begin
        tb_fail($sformatf("tx%s: unknown value on the pins", d ? "B" : "A"));
        continue;
      end
      dirs[d].tx_pair(tx_cap[d], tx_cap_cw[d], tx_launch, tx_cap_newest[d], checks);
    end
    tx_launch = $realtime;
  end

  // Trigger outputs
  int trig_count[8] = '{default: 0};
  bit trig_counting = 0;

  always @(negedge core_clk) begin
    if (trig_counting)
      for (int i = 0; i < 8; i++) if (trig_out[i] === 1'b1) trig_count[i]++;
    if (tx_checks && !tx_in_reset && core_rst_n === 1'b1 && $isunknown(trig_out))
      tb_fail("trig_out unknown");
  end

  // Register port

  // One process drives the port, so each access in a test stays small
  bit port_write;
  bit [15:0] port_addr;
  bit [31:0] port_wdata;
  bit [31:0] port_rdata;
  event port_go;
  event port_done;

  initial begin : register_port
    int n;
    forever begin
      @(port_go);
      @(negedge cfg_clk);
      reg_addr = port_addr;
      reg_write = port_write;
      reg_wdata = port_wdata;
      reg_req = 1;
      n = 0;
      do begin
        @(negedge cfg_clk);
        n++;
      end while (reg_ack !== 1'b1 && n < 200);
      port_rdata = '0;
      if (reg_ack !== 1'b1)
        tb_fail($sformatf("register %s of %04h: no acknowledge", port_write ? "write" : "read", port_addr));
      else begin
        port_rdata = reg_rdata;
        if ($isunknown(reg_rdata)) tb_fail($sformatf("register %04h: read data unknown", port_addr));
        if (port_write && reg_rdata !== '0)
          tb_fail($sformatf("register write of %04h: read data %08h, not 0", port_addr, reg_rdata));
      end
      reg_req = 0;
      n = 0;
      do begin
        @(negedge cfg_clk);
        n++;
      end while (reg_ack !== 1'b0 && n < 200);
      if (reg_ack !== 1'b0) tb_fail($sformatf("register %04h: acknowledge stays high", port_addr));
      ->port_done;
    end
  end

  semaphore port_lock = new(1);

  task automatic reg_access(bit wr, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    port_lock.get(1);
    port_write = wr;
    port_addr = addr;
    port_wdata = wdata;
    ->port_go;
    @(port_done);
    rdata = port_rdata;
    port_lock.put(1);
  endtask

  task automatic reg_rd(bit [15:0] addr, output bit [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic reg_wr(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] v;
    reg_rd(addr, v);
    if ((v & mask) != (expected & mask))
      tb_fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, v, expected, mask));
  endtask

  task automatic read_counter(int d, int i, output longint value);
    bit [31:0] lo, hi;
    reg_rd(R_STATS_BASE[d] + 16'(2 * i), lo);
    reg_rd(R_STATS_BASE[d] + 16'(2 * i + 1), hi);
    value = {hi[15:0], lo};
  endtask

  // Rules

  task automatic write_rule(int r, rule_t nr);
    rule_t old = hw_rule[r];
    bit changed = 0;
    for (int i = 0; i < 6; i++) if (old.value[i] != nr.value[i] || old.mask[i] != nr.mask[i]) changed = 1;
    if (changed && old.enable) begin
      old.enable = 0;
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), rule_action_word(old));
    end
    for (int i = 0; i < 6; i++) begin
      if (hw_rule[r].value[i] != nr.value[i]) reg_wr(R_RULE_BASE + 16'(32 * r + i), nr.value[i]);
      if (hw_rule[r].mask[i] != nr.mask[i]) reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), nr.mask[i]);
    end
    if (rule_action_word(nr) != rule_action_word(old) || changed)
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), rule_action_word(nr));
    hw_rule[r] = nr;
    for (int d = 0; d < 2; d++) dirs[d].model.rules[r] = nr;
  endtask

  function automatic rule_t make_rule(int word, bit [31:0] value, bit [31:0] mask, int action, int count,
                                      bit dir_a, bit dir_b);
    rule_t r;
    r = '0;
    r.value[word] = value & mask;
    r.mask[word] = mask;
    r.action = 3'(action);
    r.count = 4'(count);
    r.enable = 1;
    r.dir_a = dir_a;
    r.dir_b = dir_b;
    return r;
  endfunction

  task automatic clear_rules();
    for (int r = 0; r < jam_rules; r++)
      if (hw_rule[r].enable) write_rule(r, '0);
  endtask

  task automatic read_jam_rules();
    bit [31:0] v;
    reg_rd(R_MATCH_INFO, v);
    if (v < 4 || v > 16) begin
      tb_fail($sformatf("MATCH_INFO reads %0d, outside 4 to 16", v));
      v = 4;
    end
    jam_rules = v;
    for (int d = 0; d < 2; d++) dirs[d].model.num_rules = jam_rules;
  endtask

  task automatic set_trig(bit [7:0] v);
    trig_in = v;
    for (int d = 0; d < 2; d++) dirs[d].model.trig = v;
  endtask

  // Waits

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Let a direction's input run fill only, long enough that the buffer holds no frame
  task automatic wait_quiet(int d, int extra);
    real t0 = $realtime;
    dirs[d].quiet = 1;
    while ($realtime - t0 < 40000.0) begin
      #5;
      if (!dirs[d].queued_traffic() && dirs[d].quiet_blocks >= dirs[d].delay + 2 + extra &&
          dirs[d].model.pend_ins == 0 && dirs[d].model.arrived.size() <= dirs[d].delay + 4)
        return;
      if (!rx_run[d] || rx_hold[d]) return;
    end
    tb_fail($sformatf("direction %s does not go quiet", dirs[d].name));
  endtask

  task automatic wait_drained(real limit_ns);
    real t0 = $realtime;
    while ($realtime - t0 < limit_ns) begin
      #20;
      for (int d = 0; d < 2; d++) dirs[d].purge_old(0);
      if (dirs[0].model.out_q.size() == 0 && dirs[1].model.out_q.size() == 0) return;
    end
    for (int d = 0; d < 2; d++) begin
      dirs[d].purge_old(1);
      if (dirs[d].model.out_q.size() > 0)
        tb_fail($sformatf("tx%s: %0d expected words never sent, first %s (block %0d received at %0.3f ns)",
                          dirs[d].name, dirs[d].model.out_q.size(), word_str(dirs[d].model.out_q[0].w),
                          dirs[d].model.out_q[0].blk, dirs[d].model.out_q[0].t_rx));
      dirs[d].model.out_q.delete();
    end
  endtask

  // Both directions quiet and everything sent
  task automatic settle();
    fork
      wait_quiet(0, 40);
      wait_quiet(1, 40);
    join
    wait_drained(20000.0);
    #200;
  endtask

  // A returning link starts with fill, since its first block meets a cleared descrambler
  task automatic start_traffic(int d);
    dirs[d].traffic = 1;
    if (rx_hold[d]) begin
      dirs[d].quiet = 1;
      dirs[d].junk_allow += 2;
      dirs[d].model.unc[CNT_CODE_ERR]++;
      rx_hold[d] = 0;
      fork
        begin
          #300;
          dirs[d].quiet = 0;
        end
      join_none
    end else
      dirs[d].quiet = 0;
  endtask

  // DELAY written once the direction is quiet; the write flushes the direction
  task automatic set_delay(int d, int value);
    int clipped = (value > 768) ? 768 : value;
    bit was_quiet = dirs[d].quiet;
    if (rx_hold[d] || !rx_run[d]) begin
      reg_wr(R_DIR_BASE[d] + 16'h1, value);
      dirs[d].event_flush(0, 20, $realtime + 500.0);
      dirs[d].delay = clipped;
      return;
    end
    wait_quiet(d, 60);
    dirs[d].cw_window = 1;
    reg_wr(R_DIR_BASE[d] + 16'h1, value);
    dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
    dirs[d].event_flush(0, 20, $realtime + 500.0);
    dirs[d].delay = clipped;
    #100;
    dirs[d].cw_window = 0;
    dirs[d].quiet = was_quiet;
  endtask

  // DIR_CTRL.flush once the direction is quiet
  task automatic flush_dir(int d);
    bit was_quiet = dirs[d].quiet;
    wait_quiet(d, 60);
    dirs[d].cw_window = 1;
    reg_wr(R_DIR_BASE[d], 1);
    dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
    dirs[d].event_flush(0, 20, $realtime + 500.0);
    #100;
    dirs[d].cw_window = 0;
    dirs[d].quiet = was_quiet;
  endtask

  // Statistics against the bench's own counts
  task automatic check_stats(int d, bit print_only = 0);
    longint c[NUM_COUNTERS];
    longint lo, hi;
    bit [31:0] v;
    fcj_dir_model m = dirs[d].model;
    string line;
    longint cw_before = dirs[d].cw_sent;
    for (int i = 0; i < NUM_COUNTERS; i++) read_counter(d, i, c[i]);
    line = $sformatf("direction %s counters:", dirs[d].name);
    for (int i = 0; i < NUM_COUNTERS; i++) line = {line, $sformatf(" %s=%0d", counter_name[i], c[i])};
    tb_note(line);
    if (print_only) return;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      case (i)
        CNT_FILL_INS, CNT_FILL_DEL: continue;
        CNT_UNDERFLOW: begin
          lo = dirs[d].uf_lo;
          hi = dirs[d].uf_unknown ? 64'h7FFF_FFFF : dirs[d].uf_hi;
        end
        CNT_PARITY, CNT_OVERFLOW: begin
          lo = 0;
          hi = 0;
        end
        CNT_CODEWORDS: begin
          lo = cw_before;
          hi = dirs[d].cw_sent + dirs[d].cw_unc;
        end
        CNT_FLUSHED: begin
          lo = dirs[d].fl_lo;
          hi = dirs[d].fl_unknown ? 64'h7FFF_FFFF : dirs[d].fl_hi;
        end
        CNT_CODE_ERR: begin
          lo = m.cnt[i];
          hi = m.cnt[i] + m.unc[i];
        end
        default: begin
          lo = m.cnt[i];
          hi = m.cnt[i] + m.unc[i];
        end
      endcase
      if (c[i] < lo || c[i] > hi)
        tb_fail($sformatf("direction %s counter %s = %0d, expected %0d to %0d",
                          dirs[d].name, counter_name[i], c[i], lo, hi));
    end
    for (int r = 0; r < jam_rules; r++) begin
      reg_rd(R_HITS_BASE[d] + 16'(r), v);
      if (v < m.hits[r] || v > m.hits[r] + m.hits_unc[r])
        tb_fail($sformatf("direction %s rule %0d hits = %0d, expected %0d to %0d",
                          dirs[d].name, r, v, m.hits[r], m.hits[r] + m.hits_unc[r]));
    end
  endtask

  task automatic clear_stats();
    reg_wr(R_STATS_CTRL, 1);
    for (int d = 0; d < 2; d++) dirs[d].clear_counts();
  endtask

  // Resets

  // Bench bookkeeping at the start of a reset; widths of 0 leave that reset alone
  task automatic note_resets(real core_w, real rxa_w, real rxb_w, real tx_w, real release_at);
    for (int d = 0; d < 2; d++) begin
      real rx_w = d ? rxb_w : rxa_w;
      if (core_w > 0) begin
        dirs[d].event_soft(release_at + 600.0);
        dirs[d].mark_all_truncatable();
        dirs[d].tol_until = release_at + 300.0;
        dirs[d].clear_counts();
        dirs[d].model.unc[CNT_CODE_ERR]++;
        dirs[d].delay = 0;
        dirs[d].model.clear_rules();
        dirs[d].model.trig = trig_in;
      end else if (rx_w > 0) begin
        dirs[d].event_soft(release_at + 600.0);
      end
      if (core_w > 0 || rx_w > 0) dirs[d].cw_window = 1;
      if (tx_w > 0) begin
        dirs[d].skip_mode = 1;
        dirs[d].tol_sof = 1;
        dirs[d].tol_until = release_at + 300.0;
        dirs[d].line_open = 0;
        dirs[d].cw_seen = 0;
      end
    end
    if (core_w > 0) for (int r = 0; r < MAX_RULES; r++) hw_rule[r] = '0;
  endtask

  task automatic apply_resets(real core_w, real rxa_w, real rxb_w, real tx_w, real cfg_w);
    real longest = core_w;
    if (rxa_w > longest) longest = rxa_w;
    if (rxb_w > longest) longest = rxb_w;
    if (tx_w > longest) longest = tx_w;
    if (cfg_w > longest) longest = cfg_w;
    note_resets(core_w, rxa_w, rxb_w, tx_w, $realtime + longest);
    fork
      if (core_w > 0) begin
        core_rst_n = 0;
        #(core_w);
        core_rst_n = 1;
      end
      if (rxa_w > 0) begin
        rx_rst_n[0] = 0;
        #(rxa_w);
        rx_rst_n[0] = 1;
      end
      if (rxb_w > 0) begin
        rx_rst_n[1] = 0;
        #(rxb_w);
        rx_rst_n[1] = 1;
      end
      if (tx_w > 0) begin
        tx_in_reset = 1;
        tx_reset_edges = 0;
        tx_rst_n = 0;
        #(tx_w);
        tx_rst_n = 1;
        tx_in_reset = 0;
        tx_checks_from = $realtime + 4.0 * tx_period;
      end
      if (cfg_w > 0) begin
        cfg_rst_n = 0;
        #(cfg_w);
        cfg_rst_n = 1;
      end
    join
    fork
      begin
        #400;
        dirs[0].cw_window = 0;
        dirs[1].cw_window = 0;
      end
    join_none
  endtask

  task automatic initial_reset(bit minimum);
    for (int d = 0; d < 2; d++) rx_data[d] = '0;
    if (minimum) begin
      fork
        begin
          #(CORE_RST_MIN);
          core_rst_n = 1;
        end
        begin
          #(RX_RST_MIN);
          rx_rst_n = '{1, 1};
        end
        begin
          #(TX_RST_MIN);
          tx_rst_n = 1;
        end
        begin
          #(CFG_RST_MIN);
          cfg_rst_n = 1;
        end
      join
    end else begin
      #300;
      core_rst_n = 1;
      rx_rst_n = '{1, 1};
      tx_rst_n = 1;
      cfg_rst_n = 1;
    end
    #60;
    tx_checks = 1;
  endtask

  // Results

  task automatic finish_run();
    if (run_done) return;
    run_done = 1;
    for (int d = 0; d < 2; d++)
      if (dirs[d] != null) begin
        if (dirs[d].model.ambiguous > 0)
          tb_fail($sformatf("direction %s: the bench made R_RDY insertion and deletion due together", dirs[d].name));
        tb_note($sformatf("tx%s: %0d words matched, %0d frames, %0d aborts, %0d words given up, %0d pairs",
                          dirs[d].name, dirs[d].words_matched, dirs[d].frames_tx, dirs[d].aborts_tx,
                          dirs[d].words_skipped, dirs[d].tx_pairs));
      end
    if (fail_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d checks failed", fail_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    while ($realtime < run_limit_ns) #1000;
    tb_fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  // Workload: sustained traffic both ways, rules on, ppm offsets

  task automatic random_rules();
    int n = (jam_rules < 8) ? jam_rules : 8;
    int acts[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    acts.shuffle();
    for (int r = 0; r < n; r++) begin
      rule_t nr;
      int word = urange(0, 5);
      int act = acts[r];
      bit [31:0] mask = (r % 2) ? 32'h0000_FFFF : 32'h00FF_00FF;
      bit da = chance(700);
      bit db = chance(700);
      // Delete goes to direction A and insert to direction B, never both on one
      if (act == ACT_DELETE) db = 0;
      if (act == ACT_INSERT) da = 0;
      if (!da && !db) begin
        if (act == ACT_INSERT) db = 1;
        else da = 1;
      end
      nr = make_rule(word, $urandom, mask, act, urange(0, 15), da, db);
      if (r == n - 1) begin
        nr.trig_en = 1;
        nr.trig_sel = 3'(urange(0, 7));
      end
      tb_note($sformatf("rule %0d: word %0d value %08h mask %08h action %0d N %0d directions %0d%0d trigger %0d/%0d",
                        r, word, nr.value[word], mask, act, nr.count, da, db, nr.trig_en, nr.trig_sel));
      write_rule(r, nr);
    end
  endtask

  task automatic test_workload();
    real t0, t1;
    run_limit_ns = 150000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);
    read_jam_rules();
    set_trig(8'($urandom));
    random_rules();
    set_delay(0, 12);
    set_delay(1, 150);
    for (int d = 0; d < 2; d++) begin
      dirs[d].pay_max = 120;
      dirs[d].p_long_idle = 30;
      ready_rate[d] = 5;
      dirs[d].keep_deletable = 1;
    end
    start_traffic(0);
    start_traffic(1);
    t0 = $realtime;
    #60000;
    t1 = $realtime;
    settle();
    check_stats(0);
    check_stats(1);
    $display("FIGURE cycles %0d", longint'((t1 - t0) / core_period));
    $display("FIGURE workload_start_ns %0d", longint'(t0 + 2000.0));
    $display("FIGURE workload_end_ns %0d", longint'(t1));
    $display("FIGURE workload_frames %0d", dirs[0].frames_tx + dirs[1].frames_tx);
  endtask

  // Capacity: receive and transmit clocks at 500 MHz, no fill on the line

  task automatic test_capacity();
    real t0, t1, rate[2], low;
    run_limit_ns = 60000.0;
    rx_period = '{2.0, 2.0};
    tx_period = 2.0;
    initial_reset(0);
    // outside the specification's clocks the FIFO level is not held
    for (int d = 0; d < 2; d++) dirs[d].uf_unknown = 1;
    read_jam_rules();
    write_rule(0, make_rule(0, 32'h0000_0003, 32'h0000_000F, ACT_CORRUPT, 0, 1, 1));
    write_rule(1, make_rule(1, 32'h0000_0030, 32'h0000_00F0, ACT_INVALIDATE, 0, 1, 1));
    set_delay(0, 768);
    set_delay(1, 2);
    for (int d = 0; d < 2; d++) begin
      dirs[d].gap_min = 0;
      dirs[d].gap_max = 0;
      dirs[d].p_rrdy = 0;
      dirs[d].p_other = 0;
      dirs[d].p_cerr = 0;
      dirs[d].p_short = 0;
      dirs[d].pay_max = 100;
      start_traffic(d);
    end
    #3000;
    t0 = $realtime;
    dirs[0].cap_on = 1;
    dirs[1].cap_on = 1;
    #6000;
    t1 = $realtime;
    dirs[0].cap_on = 0;
    dirs[1].cap_on = 0;
    for (int d = 0; d < 2; d++) begin
      rate[d] = 1000.0 * real'(dirs[d].cap_blocks) / ((t1 - t0) / core_period);
      tb_note($sformatf("direction %s delivers %0d blocks in %0.0f core cycles", dirs[d].name,
                        dirs[d].cap_blocks, (t1 - t0) / core_period));
    end
    low = (rate[0] < rate[1]) ? rate[0] : rate[1];
    $display("FIGURE core_blocks_per_kcycle %0.1f", low);
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Latency at D = 0, receive pins to transmit pins

  task automatic test_latency();
    real worst;
    run_limit_ns = 40000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal;
    initial_reset(0);
    read_jam_rules();
    write_rule(0, make_rule(0, 32'h0000_0005, 32'h0000_000F, ACT_CORRUPT, 0, 1, 1));
    for (int d = 0; d < 2; d++) start_traffic(d);
    #3000;
    dirs[0].lat_on = 1;
    dirs[1].lat_on = 1;
    #10000;
    dirs[0].lat_on = 0;
    dirs[1].lat_on = 0;
    settle();
    worst = 0;
    for (int d = 0; d < 2; d++) begin
      tb_note($sformatf("direction %s latency: %0d words, min %0.2f ns, mean %0.2f ns, max %0.2f ns", dirs[d].name,
                        dirs[d].lat_n, dirs[d].lat_min, dirs[d].lat_sum / (dirs[d].lat_n > 0 ? dirs[d].lat_n : 1),
                        dirs[d].lat_max));
      if (dirs[d].lat_n < 100) tb_fail($sformatf("direction %s: too few words timed", dirs[d].name));
      if (dirs[d].lat_max > worst) worst = dirs[d].lat_max;
    end
    $display("FIGURE zero_delay_latency_ns %0.2f", worst);
    if (worst > 60.0) tb_fail($sformatf("latency %0.2f ns exceeds 60 ns", worst));
    check_stats(0);
    check_stats(1);
  endtask

  // Delays: the offset in blocks between a word's arrival and its departure less D stays put

  task automatic test_delays();
    int values[6] = '{0, 1, 2, 3, 767, 768};
    real mean[6];
    longint spread_min[6], spread_max[6];
    run_limit_ns = 60000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);
    read_jam_rules();
    for (int d = 0; d < 2; d++) begin
      dirs[d].gap_min = 0;
      dirs[d].gap_max = 1;
      dirs[d].p_rrdy = 100;
      dirs[d].p_cerr = 0;
      dirs[d].pay_max = 30;
    end
    for (int i = 0; i < 6; i++) begin
      for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
      fork
        set_delay(0, values[i]);
        set_delay(1, values[i]);
      join
      for (int d = 0; d < 2; d++) begin
        start_traffic(d);
        dirs[d].dly_n = 0;
        dirs[d].dly_sum = 0;
      end
      #((values[i] + 60) * 1.2);
      dirs[0].dly_on = 1;
      dirs[1].dly_on = 1;
      #800;
      dirs[0].dly_on = 0;
      dirs[1].dly_on = 0;
      // The buffer holds D + 2 blocks when the link goes down
      begin
        longint fl_before[2], fl_after[2], uf_before[2], uf_after[2], uf_lo[2], uf_hi[2];
        for (int d = 0; d < 2; d++) begin
          read_counter(d, CNT_FLUSHED, fl_before[d]);
          read_counter(d, CNT_UNDERFLOW, uf_before[d]);
          uf_lo[d] = dirs[d].uf_lo;
          uf_hi[d] = dirs[d].uf_hi;
        end
        fork
          drop_valid(0);
          drop_valid(1);
        join
        // the underflow of a link loss is counted before the direction's gate shuts
        wait_gates_shut();
        for (int d = 0; d < 2; d++) begin
          read_counter(d, CNT_FLUSHED, fl_after[d]);
          if (fl_after[d] - fl_before[d] != values[i] + 2)
            tb_fail($sformatf("D=%0d direction %s: link loss flushed %0d blocks, expected %0d", values[i],
                              dirs[d].name, fl_after[d] - fl_before[d], values[i] + 2));
          read_counter(d, CNT_UNDERFLOW, uf_after[d]);
          uf_lo[d] = dirs[d].uf_lo - uf_lo[d];
          uf_hi[d] = dirs[d].uf_hi - uf_hi[d];
          if (uf_after[d] - uf_before[d] < uf_lo[d] || uf_after[d] - uf_before[d] > uf_hi[d])
            tb_fail($sformatf("D=%0d direction %s: link loss counted %0d underflows, expected %0d to %0d",
                              values[i], dirs[d].name, uf_after[d] - uf_before[d], uf_lo[d], uf_hi[d]));
        end
      end
      spread_min[i] = 1 << 30;
      spread_max[i] = -(1 << 30);
      mean[i] = 0;
      for (int d = 0; d < 2; d++) begin
        real m = dirs[d].dly_sum / (dirs[d].dly_n > 0 ? dirs[d].dly_n : 1);
        tb_note($sformatf("D=%0d direction %s: %0d words, blocks in flight less D: min %0d mean %0.2f max %0d",
                          values[i], dirs[d].name, dirs[d].dly_n, dirs[d].dly_min - values[i], m - values[i],
                          dirs[d].dly_max - values[i]));
        if (dirs[d].dly_n < 50) tb_fail($sformatf("D=%0d: too few words timed", values[i]));
        mean[i] += (m - values[i]) / 2.0;
        if (dirs[d].dly_min - values[i] < spread_min[i]) spread_min[i] = dirs[d].dly_min - values[i];
        if (dirs[d].dly_max - values[i] > spread_max[i]) spread_max[i] = dirs[d].dly_max - values[i];
      end
    end
    for (int i = 1; i < 6; i++) begin
      if (mean[i] - mean[0] > 3.0 || mean[0] - mean[i] > 3.0)
        tb_fail($sformatf("D=%0d: mean offset %0.2f blocks against %0.2f at D=0", values[i], mean[i], mean[0]));
      if (spread_min[i] < spread_min[0] - 6 || spread_max[i] > spread_max[0] + 6)
        tb_fail($sformatf("D=%0d: offsets %0d to %0d against %0d to %0d at D=0", values[i],
                          spread_min[i], spread_max[i], spread_min[0], spread_max[0]));
    end
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Jam: every action, minimum frames back to back

  // Group 0 has every action; group 1 has priority, trigger qualifiers and single directions
  function automatic rule_t jam_rule(int group, int slot, bit swap);
    rule_t r;
    if (group == 0)
      case (slot)
        0: r = make_rule(0, 32'h10, 32'hFF, ACT_PASS, 0, 1, 1);
        1: r = make_rule(0, 32'h11, 32'hFF, ACT_DISCARD, 0, 1, 1);
        2: r = make_rule(0, 32'h12, 32'hFF, ACT_INVALIDATE, 0, 1, 1);
        3: r = make_rule(0, 32'h13, 32'hFF, ACT_CORRUPT, 0, 1, 1);
        4: r = make_rule(0, 32'h14, 32'hFF, ACT_DELETE, 3, !swap, swap);
        5: r = make_rule(0, 32'h15, 32'hFF, ACT_INSERT, 2, swap, !swap);
        6: r = make_rule(0, 32'h16, 32'hFF, 6, 5, 1, 1);
        default: r = make_rule(0, 32'h17, 32'hFF, 7, 5, 1, 1);
      endcase
    else
      case (slot)
        0: r = make_rule(0, 32'h13, 32'hFF, ACT_CORRUPT, 0, 1, 1);
        1: r = make_rule(5, 32'hCAFE, 32'hFFFF, ACT_DISCARD, 0, 1, 1);
        2: begin
          r = make_rule(1, 32'h0, 32'h8000_0000, ACT_DISCARD, 0, 1, 1);
          r.trig_en = 1;
          r.trig_sel = 2;
        end
        3: begin
          r = make_rule(2, 32'h0, 32'h8000_0000, ACT_INVALIDATE, 0, 1, 1);
          r.trig_en = 1;
          r.trig_sel = 5;
        end
        4: r = make_rule(0, 32'h18, 32'hFF, ACT_DISCARD, 0, 1, 0);
        5: r = make_rule(0, 32'h19, 32'hFF, ACT_CORRUPT, 0, 0, 1);
        6: r = make_rule(0, 32'h1A, 32'hFF, ACT_DELETE, 15, !swap, swap);
        default: r = make_rule(0, 32'h1B, 32'hFF, ACT_INSERT, 15, swap, !swap);
      endcase
    return r;
  endfunction

  task automatic jam_rule_set(int group, bit swap);
    for (int r = 0; r < jam_rules; r++) begin
      if (jam_rules >= 16) write_rule(r, jam_rule(r / 8, r % 8, swap));
      else if (r < 8) write_rule(r, jam_rule(group, r, swap));
      else write_rule(r, '0);
    end
  endtask

  task automatic test_jam();
    int dvals[3] = '{0, 1, 768};
    run_limit_ns = 120000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);
    read_jam_rules();
    set_trig(8'b0010_0000);
    for (int d = 0; d < 2; d++) begin
      dirs[d].min_frames = 1;
      dirs[d].burst_min = 1;
      dirs[d].burst_max = 12;
      dirs[d].gap_min = 0;
      dirs[d].gap_max = 6;
      dirs[d].p_rrdy = 600;
      dirs[d].rrdy_max = 6;
      dirs[d].p_hit = 900;
    end
    trig_counting = 1;
    for (int i = 0; i < 3; i++)
      for (int phase = 0; phase < ((jam_rules >= 16) ? 2 : 4); phase++) begin
        for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
        fork
          wait_quiet(0, 40);
          wait_quiet(1, 40);
        join
        // Pending R_RDY work goes with a flush before delete and insert change direction
        if (phase == 0)
          fork
            set_delay(0, dvals[i]);
            set_delay(1, dvals[i]);
          join
        else
          fork
            flush_dir(0);
            flush_dir(1);
          join
        jam_rule_set(phase / 2, phase % 2);
        for (int d = 0; d < 2; d++) start_traffic(d);
        #((dvals[i] + 1500) * 1.2);
      end
    settle();
    trig_counting = 0;
    check_stats(0);
    check_stats(1);
    for (int i = 0; i < 8; i++) begin
      longint expected = 0;
      for (int d = 0; d < 2; d++) begin
        expected += dirs[d].model.hits[i];
        if (i + 8 < MAX_RULES) expected += dirs[d].model.hits[i + 8];
      end
      if (trig_count[i] != expected)
        tb_fail($sformatf("trig_out[%0d] high for %0d cycles, %0d verdicts hit rules %0d and %0d",
                          i, trig_count[i], expected, i, i + 8));
    end
    for (int d = 0; d < 2; d++)
      tb_note($sformatf("direction %s: jammed %0d, R_RDY inserted %0d, deleted %0d", dirs[d].name,
                        dirs[d].model.cnt[CNT_JAMMED], dirs[d].model.cnt[CNT_RRDY_INS],
                        dirs[d].model.cnt[CNT_RRDY_DEL]));

    // Corrupted CRC words in both places: word 1 with the EOF in the next block, and word 0
    for (int d = 0; d < 2; d++) begin
      tb_note($sformatf("direction %s: CRC words inverted in word 0: %0d, in word 1: %0d", dirs[d].name,
                        dirs[d].crc_inv_at[0], dirs[d].crc_inv_at[1]));
      if (dirs[d].crc_inv_at[0] == 0 || dirs[d].crc_inv_at[1] == 0)
        tb_fail($sformatf("direction %s: corrupt CRC not seen with the CRC word in both places", dirs[d].name));
    end

    jam_flush_in_traffic();
    jam_dense_short();
  endtask

  // Runs of 1 to 20 frames shorter than a header, one or two blocks each, back to
  // back in both directions, each run followed by a minimum frame that hits a rule.
  // The short frames take tags while that frame's verdict is on its way, and the
  // frame must still be jammed, with no late verdict.
  task automatic jam_dense_short();
    longint jammed0[2];
    for (int d = 0; d < 2; d++) begin
      dirs[d].quiet = 1;
      jammed0[d] = dirs[d].model.cnt[CNT_JAMMED];
    end
    fork
      flush_dir(0);
      flush_dir(1);
    join
    jam_rule_set(0, 0);
    for (int d = 0; d < 2; d++) begin
      dirs[d].dense_short = 1;
      dirs[d].dense_max = 20;
      dirs[d].min_frames = 1;
      dirs[d].p_short = 0;
      dirs[d].p_hit = 1000;
      dirs[d].gap_min = 0;
      dirs[d].gap_max = 2;
      start_traffic(d);
    end
    #((dirs[0].delay + 2500) * 1.2);
    settle();
    for (int d = 0; d < 2; d++)
      tb_note($sformatf("direction %s: %0d frames after dense runs of short frames jammed", dirs[d].name,
                        dirs[d].model.cnt[CNT_JAMMED] - jammed0[d]));
    check_stats(0);
    check_stats(1);
  endtask

  // A flush in dense traffic drops frames whose verdicts are still on their way. Their
  // tags come round again four frames later, on short frames that send no header, and
  // those must pass unjammed and not be counted late.
  task automatic jam_flush_in_traffic();
    longint cw_mark[2];
    for (int d = 0; d < 2; d++) begin
      dirs[d].min_frames = 0;
      dirs[d].pay_min = 0;
      dirs[d].pay_max = 0;
      dirs[d].p_short = 400;
      // Short frames are kept three full frames apart. With 2-bit tags the line holds
      // four frames, and a denser run of short frames takes the verdict of the next one.
      dirs[d].short_space = 3;
      dirs[d].since_short = 3;
      dirs[d].quiet = 1;
    end
    fork
      flush_dir(0);
      flush_dir(1);
    join
    for (int d = 0; d < 2; d++) start_traffic(d);
    #((dirs[0].delay + 600) * 1.2);

    // Input to fill while the buffers still send frames, then flush both at an unknown place
    for (int d = 0; d < 2; d++) begin
      dirs[d].quiet = 1;
      dirs[d].cw_window = 1;
      dirs[d].old_deadline = $realtime + 2000.0;
      dirs[d].mark_all_truncatable();
      dirs[d].model.soft_mode = 1;
    end
    reg_wr(R_DIR_BASE[0], 1);
    reg_wr(R_DIR_BASE[1], 1);
    for (int d = 0; d < 2; d++) begin
      dirs[d].model.soft_mode = 0;
      dirs[d].event_soft($realtime + 600.0);
    end
    #400;

    // Counters from a clean start; markers sent while the clear is on its way may count
    for (int d = 0; d < 2; d++) cw_mark[d] = dirs[d].cw_sent + dirs[d].cw_unc;
    reg_wr(R_STATS_CTRL, 1);
    for (int d = 0; d < 2; d++) begin
      longint during = dirs[d].cw_sent + dirs[d].cw_unc - cw_mark[d];
      dirs[d].clear_counts();
      dirs[d].cw_unc = during;
      dirs[d].quiet = 0;
    end
    #100;
    for (int d = 0; d < 2; d++) dirs[d].cw_window = 0;
    #((dirs[0].delay + 1500) * 1.2);
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Link loss and return

  task automatic wait_cut_point(int d, bit by_clock);
    real t0 = $realtime;
    while ($realtime - t0 < 30000.0) begin
      @(negedge rx_clk[d]);
      #0.05;
      if (dirs[d].sending_frame && dirs[d].line_open && dirs[d].line_data < 60 &&
          (!by_clock || dirs[d].last_pair_safe) && dirs[d].queued_traffic())
        return;
    end
    tb_fail($sformatf("direction %s: no point to cut the link", dirs[d].name));
  endtask

  // Link lost mid-frame, by its clock or by valid, and left down
  task automatic take_link_down(int d, bit by_clock);
    wait_cut_point(d, by_clock);
    if (by_clock) stop_rx_clock(d);
    else begin
      rx_hold[d] = 1;
      dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
      dirs[d].event_link_down();
      dirs[d].event_flush(0, 0, $realtime + 600.0);
    end
    dirs[d].abort_stream();
    dirs[d].quiet = 1;
    dirs[d].cw_window = 1;
  endtask

  task automatic link_loss(int d, bit by_clock, real down_ns);
    longint aborts0 = dirs[d].aborts_tx;
    take_link_down(d, by_clock);
    #(down_ns);
    if (dirs[d].aborts_tx == aborts0)
      tb_fail($sformatf("direction %s: no EOFa after the link was lost mid-frame", dirs[d].name));
    if (by_clock) rx_run[d] = 1;
    else rx_hold[d] = 0;
    #300;
    dirs[d].cw_window = 0;
    dirs[d].quiet = 0;
  endtask

  task automatic test_linkloss();
    int dvals[2] = '{0, 768};
    run_limit_ns = 90000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);
    read_jam_rules();
    write_rule(0, make_rule(0, 32'h0000_0001, 32'h0000_0003, ACT_CORRUPT, 0, 1, 1));
    write_rule(1, make_rule(0, 32'h0000_0002, 32'h0000_0003, ACT_INVALIDATE, 0, 1, 1));
    write_rule(2, make_rule(0, 32'h0000_0003, 32'h0000_0003, ACT_DELETE, 2, 1, 0));
    write_rule(3, make_rule(0, 32'h0000_0003, 32'h0000_0003, ACT_INSERT, 2, 0, 1));
    for (int d = 0; d < 2; d++) begin
      dirs[d].pay_min = 150;
      dirs[d].pay_max = 260;
      dirs[d].p_short = 0;
    end
    for (int i = 0; i < 2; i++) begin
      for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
      fork
        set_delay(0, dvals[i]);
        set_delay(1, dvals[i]);
      join
      for (int d = 0; d < 2; d++) start_traffic(d);
      #((dvals[i] + 400) * 1.2);
      // A goes down by its clock while B carries traffic, then B by valid, then the reverse
      link_loss(0, 1, 2000.0);
      #((dvals[i] + 400) * 1.2);
      link_loss(1, 0, 1500.0);
      #((dvals[i] + 400) * 1.2);
      link_loss(1, 1, 800.0);
      #((dvals[i] + 400) * 1.2);
      link_loss(0, 0, 800.0);
      #((dvals[i] + 600) * 1.2);
    end
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Late verdicts: valid dropped inside headers, and between CRC and EOF

  task automatic test_late();
    longint late_c[2], jam_c[2];
    run_limit_ns = 60000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);
    read_jam_rules();
    write_rule(0, make_rule(1, 32'h0, 32'h0, ACT_CORRUPT, 0, 1, 1));
    for (int d = 0; d < 2; d++) begin
      dirs[d].pay_min = 8;
      dirs[d].pay_max = 40;
      dirs[d].p_short = 0;
      dirs[d].p_cerr = 0;
      dirs[d].late_frames = 16;
      dirs[d].late_every = 3;
      dirs[d].late_gap_min = 1;
      dirs[d].late_gap_max = 20;
      // gaps up to 25 pairs, the longest that leaves the link up (26 receive
      // cycles, 61 ns, between two pairs)
      dirs[d].crc_gap_frames = 80;
      dirs[d].crc_gap_max = 25;
      dirs[d].uf_unknown = 1;
      start_traffic(d);
    end
    #20000;
    settle();
    for (int d = 0; d < 2; d++) begin
      fcj_dir_model m = dirs[d].model;
      read_counter(d, CNT_LATE, late_c[d]);
      read_counter(d, CNT_JAMMED, jam_c[d]);
      tb_note($sformatf("direction %s: %0d frames with a gap in the header, late %0d, jammed %0d, %0d seen unjammed",
                        dirs[d].name, dirs[d].late_made, late_c[d], jam_c[d], dirs[d].crc_plain));
      tb_note($sformatf("direction %s: %0d frames aborted on the line", dirs[d].name, dirs[d].aborts_allowed));
      tb_note($sformatf("direction %s: %0d frames with a gap before the EOF, %0d CRC words inverted, %0d %s, %0d %s",
                        dirs[d].name, dirs[d].crc_gap_made, dirs[d].crc_gap_inverted, dirs[d].crc_gap_lost,
                        "aborted ahead of the CRC", dirs[d].crc_gap_aborts, "closed by EOFa"));
      // A CRC word sent plain fails in the scoreboard. Each frame either sends its
      // CRC word inverted or is closed ahead of the CRC block by an empty FIFO.
      if (dirs[d].crc_gap_inverted + dirs[d].crc_gap_lost != dirs[d].crc_gap_made ||
          dirs[d].crc_gap_inverted == 0)
        tb_fail($sformatf("direction %s: %0d CRC words inverted and %0d aborted in %0d frames with a gap at the EOF",
                          dirs[d].name, dirs[d].crc_gap_inverted, dirs[d].crc_gap_lost, dirs[d].crc_gap_made));
      if (late_c[d] == 0) tb_fail($sformatf("direction %s: no late verdict counted", dirs[d].name));
      if (jam_c[d] + late_c[d] != m.cnt[CNT_JAMMED] + m.uncertain_hits)
        tb_fail($sformatf("direction %s: jammed %0d + late %0d, expected %0d frames that hit", dirs[d].name,
                          jam_c[d], late_c[d], m.cnt[CNT_JAMMED] + m.uncertain_hits));
      if (late_c[d] < dirs[d].crc_plain || late_c[d] > dirs[d].crc_plain + dirs[d].aborts_allowed)
        tb_fail($sformatf("direction %s: late %0d, but %0d frames came out unjammed and %0d aborted",
                          dirs[d].name, late_c[d], dirs[d].crc_plain, dirs[d].aborts_allowed));
      check_stats(d);
    end
  endtask

  // Rate monitor

  task automatic rate_expect(int d, real period, int results, string what);
    bit [31:0] st, ppm, cnt;
    real expected;
    reg_rd(R_RATE_STATUS[d], st);
    reg_rd(R_RATE_PPM[d], ppm);
    reg_rd(R_RATE_COUNT[d], cnt);
    expected = real'(RATE_GATE2) * core_period / period;
    tb_note($sformatf("rate %s (%s): status %08h, ppm %0d, count %0d, expected count %0.2f", dirs[d].name, what,
                      st, $signed(ppm), cnt, expected));
    if (st[15:8] != 8'(results))
      tb_fail($sformatf("rate %s (%s): %0d valid results, expected %0d", dirs[d].name, what, st[15:8], results));
    if (results > 0) begin
      if (!st[0]) tb_fail($sformatf("rate %s: no valid result held", dirs[d].name));
      if (real'(cnt) < expected - 1.5 || real'(cnt) > expected + 1.5)
        tb_fail($sformatf("rate %s (%s): count %0d, expected %0.2f", dirs[d].name, what, cnt, expected));
      if ($signed(ppm) != int'(cnt) * 100 - 1000000)
        tb_fail($sformatf("rate %s: ppm %0d does not follow from count %0d", dirs[d].name, $signed(ppm), cnt));
    end
  endtask

  task automatic missing_expect(int d, bit expected, string what);
    bit [31:0] st;
    reg_rd(R_RATE_STATUS[d], st);
    if (st[1] != expected)
      tb_fail($sformatf("rate %s (%s): clock missing reads %0d, expected %0d", dirs[d].name, what, st[1], expected));
  endtask

  task automatic test_rate();
    real t0, g, old_period;
    bit [31:0] st;
    run_limit_ns = 200000.0;
    g = RATE_GATE2 * core_period;
    rx_period[0] = rx_nominal / (1.0 - 100.0e-6);
    rx_period[1] = rx_nominal / (1.0 + 100.0e-6);
    initial_reset(0);
    reg_expect(R_RATE_STATUS[0], 0);
    reg_expect(R_RATE_PPM[0], 0);
    // Gates from the write; events sit well inside them
    reg_wr(R_RATE_CTRL, 2);
    t0 = $realtime;
    fork
      begin
        wait_until(t0 + 1.3 * g);
        rx_run[0] = 0;
        wait_until(t0 + 1.5 * g);
        rx_run[0] = 1;
      end
      begin
        wait_until(t0 + 1.85 * g);
        rx_run[1] = 0;
        wait_until(t0 + 2.35 * g);
        rx_run[1] = 1;
      end
    join_none
    wait_until(t0 + 1.5 * g);
    rate_expect(0, rx_period[0], 1, "after gate 1");
    rate_expect(1, rx_period[1], 1, "after gate 1");
    missing_expect(0, 0, "after gate 1");
    missing_expect(1, 0, "after gate 1");
    wait_until(t0 + 2.2 * g);
    reg_rd(R_RATE_STATUS[1], st);
    if (!st[1]) tb_fail("rate B: clock missing not reported while its clock is stopped across a gate end");
    wait_until(t0 + 2.5 * g);
    rate_expect(0, rx_period[0], 1, "gate 2 cut by a stopped clock");
    // A's clock runs again at the end of gate 2, so only the time-out reports it
    missing_expect(0, 1, "gate 2 cut by a stopped clock");
    missing_expect(1, 1, "clock stopped across the end of gate 2");
    wait_until(t0 + 3.5 * g);
    rate_expect(0, rx_period[0], 2, "after gate 3");
    rate_expect(1, rx_period[1], 1, "gates 2 and 3 cut");
    missing_expect(0, 0, "after gate 3");
    missing_expect(1, 1, "gates 2 and 3 cut");
    wait_until(t0 + 4.5 * g);
    rate_expect(0, rx_period[0], 3, "after gate 4");
    rate_expect(1, rx_period[1], 2, "after gate 4");
    missing_expect(0, 0, "after gate 4");
    reg_rd(R_RATE_STATUS[1], st);
    if (st[1]) tb_fail("rate B: clock missing still reported after a valid result");

    // New clocks; the write restarts both gates and the held results stay
    old_period = rx_period[0];
    rx_period[0] = rx_nominal;
    rx_period[1] = rx_nominal / (1.0 - 100.0e-6);
    wait_until(t0 + 4.7 * g);
    reg_wr(R_RATE_CTRL, 3);
    t0 = $realtime;
    reg_expect(R_RATE_CTRL, 3, 32'h3);
    rate_expect(0, old_period, 3, "held across the restart");
    wait_until(t0 + 1.4 * g);
    rx_rst_n[0] = 0;
    #(RX_RST_MIN);
    rx_rst_n[0] = 1;
    wait_until(t0 + 1.5 * g);
    rate_expect(0, rx_period[0], 4, "gate 1 at 0 ppm");
    rate_expect(1, rx_period[1], 3, "gate 1 at -100 ppm");
    missing_expect(1, 0, "gate 1 at -100 ppm");
    wait_until(t0 + 2.5 * g);
    rate_expect(0, rx_period[0], 4, "gate 2 cut by a receive reset");
    wait_until(t0 + 3.5 * g);
    rate_expect(0, rx_period[0], 5, "after gate 3 at 0 ppm");
    rate_expect(1, rx_period[1], 5, "after gate 3 at -100 ppm");
    missing_expect(0, 0, "after gate 3 at 0 ppm");
    missing_expect(1, 0, "after gate 3 at -100 ppm");
  endtask

  // One reset at a time in mid-traffic

  task automatic request_first_cycle(bit [15:0] addr, bit [31:0] expected);
    bit [31:0] v;
    int n = 0;
    @(negedge cfg_clk);
    reg_addr = addr;
    reg_write = 0;
    reg_req = 1;
    do begin
      @(negedge cfg_clk);
      n++;
    end while (reg_ack !== 1'b1 && n < 200);
    if (reg_ack !== 1'b1) tb_fail($sformatf("access in the first cfg cycle after a reset: no acknowledge"));
    else if (reg_rdata !== expected)
      tb_fail($sformatf("access in the first cfg cycle after a reset: %04h reads %08h, expected %08h",
                        addr, reg_rdata, expected));
    reg_req = 0;
    n = 0;
    do begin
      @(negedge cfg_clk);
      n++;
    end while (reg_ack !== 1'b0 && n < 200);
  endtask

  task automatic program_basic();
    write_rule(0, make_rule(0, 32'h0000_0001, 32'h0000_0003, ACT_CORRUPT, 0, 1, 1));
    write_rule(1, make_rule(0, 32'h0000_0002, 32'h0000_0003, ACT_INVALIDATE, 0, 1, 1));
    write_rule(2, make_rule(0, 32'h0000_0003, 32'h0000_0007, ACT_DISCARD, 0, 1, 1));
  endtask

  task automatic one_reset(int which);
    real w[5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
    real widths[5] = '{CORE_RST_MIN, RX_RST_MIN, RX_RST_MIN, TX_RST_MIN, CFG_RST_MIN};
    string names[5] = '{"core", "rxa", "rxb", "tx", "cfg"};
    bit [31:0] scratch = $urandom;
    reg_wr(R_SCRATCH, scratch);
    w[which] = widths[which];
    // Receive inputs run fill across a reset that flushes, so each restarts between frames
    if (which <= 2)
      for (int d = 0; d < 2; d++)
        if (which == 0 || which == d + 1) dirs[d].quiet = 1;
    #300;
    #($urandom % 3000 / 1000.0);
    tb_note($sformatf("%s reset for %0.1f ns", names[which], widths[which]));
    apply_resets(w[0], w[1], w[2], w[3], w[4]);
    request_first_cycle(R_SCRATCH, (which == 0) ? 32'h0 : scratch);
    request_first_cycle(R_ID, ID_VALUE);
    if (which == 0) begin
      read_jam_rules();
      program_basic();
      set_delay(0, 200);
      set_delay(1, 40);
    end
    #300;
    for (int d = 0; d < 2; d++) dirs[d].quiet = 0;
    #4000;
  endtask

  // Poll STATUS until every bit of the mask reads 0
  task automatic wait_status_clear(bit [7:0] mask, string what);
    bit [31:0] v;
    int n = 0;
    do begin
      #100;
      reg_rd(R_STATUS, v);
      n++;
    end while ((v[7:0] & mask) != 0 && n < 60);
    if ((v[7:0] & mask) != 0) tb_fail($sformatf("STATUS %08h: %s", v, what));
  endtask

  // Receive reset of direction d after its gate has shut, then the transmit reset
  // with both gates shut, and both links back with new traffic
  task automatic reset_behind_gate(int d, bit by_clock);
    int other = 1 - d;
    bit [7:0] own_bits = (8'h01 | 8'h04 | 8'h40) << d;
    bit down_by_clock[2];
    down_by_clock[d] = by_clock;
    down_by_clock[other] = !by_clock;
    tb_note($sformatf("rx%s reset behind a shut gate, link down by %s", dirs[d].name, by_clock ? "clock" : "valid"));

    take_link_down(d, by_clock);
    wait_status_clear(own_bits, $sformatf("direction %s link, gate or flush still on with its link down",
                                          dirs[d].name));
    apply_resets(0.0, (d == 0) ? RX_RST_MIN : 0.0, (d == 1) ? RX_RST_MIN : 0.0, 0.0, 0.0);
    wait_status_clear(own_bits, $sformatf("direction %s gate does not shut again after its receive reset",
                                          dirs[d].name));

    // Second link down, everything sent, then the transmit reset
    take_link_down(other, !by_clock);
    wait_drained(5000.0);
    wait_gates_shut();
    // Each link loss has counted its one underflow before its gate shut
    for (int k = 0; k < 2; k++) dirs[k].junk_allow = 0;
    apply_resets(0.0, 0.0, 0.0, TX_RST_MIN, 0.0);
    // Both FIFOs had drained before the reset, so the scoreboard stays strict across
    // it and any old word or frame state that comes out fails
    for (int k = 0; k < 2; k++) begin
      dirs[k].skip_mode = 0;
      dirs[k].tol_sof = 0;
      dirs[k].tol_until = 0.0;
    end
    wait_gates_shut();
    #500;

    // Both links come back with fill, so only the first block after the flush may be wrong
    for (int k = 0; k < 2; k++) begin
      dirs[k].junk_allow = 2;
      dirs[k].cw_window = 1;
      if (down_by_clock[k]) rx_run[k] = 1;
      else rx_hold[k] = 0;
    end
    #300;
    for (int k = 0; k < 2; k++) begin
      dirs[k].quiet = 0;
      dirs[k].cw_window = 0;
    end
    #((dirs[0].delay + 1500) * 1.2);
  endtask

  // A receive reset with the receive clock running, and the link down for 400 ns.
  // The PHY holds valid low from just before the reset until it starts again, so
  // the pin register holds no valid pair and nothing may be dropped. The first
  // pair after the reset carries a codeword marker and an R_RDY in block 1, and
  // both must be counted and the R_RDY sent. A reset of 300 ns takes the link
  // down by itself, and one of 20 ns leaves the link to go down after it.
  task automatic long_rx_reset(int d, real width);
    tb_note($sformatf("rx%s reset for %0.1f ns with its clock running, link down for 400 ns", dirs[d].name,
                      width));
    dirs[d].quiet = 1;
    wait_quiet(d, 40);
    @(negedge rx_clk[d]);
    #0.05;
    rx_hold[d] = 1;
    // the last pair reaches the delay buffer before the reset cuts anything
    #20;
    dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
    dirs[d].event_link_down();
    dirs[d].event_flush(0, 0, $realtime + 600.0);
    dirs[d].abort_stream();
    rx_rst_n[d] = 0;
    #(width);
    rx_rst_n[d] = 1;
    #(400.0 - width);
    // block 0 meets a cleared descrambler, block 1 does not
    dirs[d].push_fill(2);
    dirs[d].push_word(OS_RRDY);
    dirs[d].push_fill(1);
    dirs[d].cw_phase = 0;
    rx_hold[d] = 0;
    #300;
    dirs[d].quiet = 0;
    #2000;
  endtask

  task automatic test_resets();
    run_limit_ns = 300000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    // Power-on reset at the minimum lengths, from a random start state
    initial_reset(1);
    after_all_resets();
    read_jam_rules();
    program_basic();
    set_delay(0, 200);
    set_delay(1, 40);
    for (int d = 0; d < 2; d++) start_traffic(d);
    #3000;
    for (int which = 0; which < 5; which++) one_reset(which);
    long_rx_reset(0, 300.0);
    long_rx_reset(1, RX_RST_MIN);
    for (int d = 0; d < 2; d++) begin
      reset_behind_gate(d, 1);
      reset_behind_gate(d, 0);
    end
    settle();
    check_stats(0);
    check_stats(1);
    all_resets_steps();
  endtask

  // All resets together in traffic, started in each cycle of a transfer

  task automatic all_resets();
    apply_resets(CORE_RST_MIN, RX_RST_MIN, RX_RST_MIN, TX_RST_MIN, CFG_RST_MIN);
  endtask

  task automatic after_all_resets();
    bit [31:0] v;
    reg_rd(R_ID, v);
    if (v != ID_VALUE) tb_fail($sformatf("ID reads %08h after the resets", v));
  endtask

  bit resetting = 0;

  task automatic all_resets_steps();
    bit [31:0] v;
    bit acked;
    int n;

    // A register access
    for (int k = 0; k < 20; k++) begin
      bit [31:0] value = 32'h5A00_0000 + k;
      for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
      #200;
      @(negedge cfg_clk);
      reg_addr = R_SCRATCH;
      reg_write = 1;
      reg_wdata = value;
      reg_req = 1;
      acked = 0;
      resetting = 0;
      fork
        begin
          #(k * 10.0 + 0.3);
          resetting = 1;
          all_resets();
        end
        begin
          while (!resetting) begin
            @(negedge cfg_clk or posedge resetting);
            if (!resetting && !acked && reg_ack === 1'b1) begin
              acked = 1;
              reg_req = 0;
            end
          end
        end
      join
      n = 0;
      if (!acked) begin
        while (reg_ack !== 1'b1 && n < 400) begin
          @(negedge cfg_clk);
          n++;
        end
        if (reg_ack !== 1'b1) tb_fail($sformatf("request held across the resets (step %0d) is not served", k));
        reg_req = 0;
      end
      while (reg_ack !== 1'b0 && n < 800) begin
        @(negedge cfg_clk);
        n++;
      end
      reg_rd(R_SCRATCH, v);
      if (v != (acked ? 32'h0 : value))
        tb_fail($sformatf("step %0d: SCRATCH %08h after the resets, expected %08h", k, v, acked ? 32'h0 : value));
      after_all_resets();
      for (int d = 0; d < 2; d++) dirs[d].quiet = 0;
      #600;
    end

    // A pair through the receive buffer and the transmit FIFO
    for (int k = 0; k < 16; k++) begin
      for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
      #150;
      @(posedge rx_clk[0]);
      #(k * 0.5);
      all_resets();
      after_all_resets();
      #200;
      for (int d = 0; d < 2; d++) dirs[d].quiet = 0;
      #1000;
    end

    // A rate handshake: the gate restart sends a count back
    for (int k = 0; k < 21; k++) begin
      for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
      #100;
      @(negedge cfg_clk);
      reg_addr = R_RATE_CTRL;
      reg_write = 1;
      reg_wdata = 2;
      reg_req = 1;
      #(k * 3.0 + 0.2);
      all_resets();
      n = 0;
      while (reg_ack !== 1'b1 && n < 400) begin
        @(negedge cfg_clk);
        n++;
      end
      reg_req = 0;
      while (reg_ack !== 1'b0 && n < 800) begin
        @(negedge cfg_clk);
        n++;
      end
      after_all_resets();
      for (int d = 0; d < 2; d++) dirs[d].quiet = 0;
      #300;
    end

    // Everything still works
    reg_wr(R_RATE_CTRL, 2);
    #(1.3 * RATE_GATE2 * core_period);
    for (int d = 0; d < 2; d++) begin
      reg_rd(R_RATE_STATUS[d], v);
      if (v[15:8] != 1 || !v[0])
        tb_fail($sformatf("rate %s: status %08h after the resets, expected one valid result", dirs[d].name, v));
    end
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // The clock stops just after a rising edge; the pair taken on it stays in the pin register
  task automatic stop_rx_clock(int d);
    @(posedge rx_clk[d]);
    #0.05;
    rx_run[d] = 0;
    dirs[d].event_link_down();
    dirs[d].event_flush(0, 0, $realtime + 600.0);
    dirs[d].fl_lo -= 2;
    dirs[d].fl_hi -= 2;
    dirs[d].drop_pin_pair();
    dirs[d].abort_stream();
    dirs[d].quiet = 1;
  endtask

  task automatic drop_valid(int d);
    @(negedge rx_clk[d]);
    #0.05;
    rx_hold[d] = 1;
    dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
    dirs[d].event_link_down();
    dirs[d].event_flush(0, 0, $realtime + 600.0);
    dirs[d].abort_stream();
    dirs[d].quiet = 1;
  endtask

  task automatic wait_gates_shut();
    bit [31:0] v;
    int n = 0;
    do begin
      #200;
      reg_rd(R_STATUS, v);
      n++;
    end while (v[7:0] != 0 && n < 50);
    if (v[7:0] != 0) tb_fail($sformatf("STATUS %08h: links, gates or flushes stay on with both links down", v));
  endtask

  // Idle: both links down with tx, core and cfg clocks running

  task automatic test_idle();
    bit [31:0] v;
    real t_start, t_end;
    run_limit_ns = 40000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);
    read_jam_rules();
    program_basic();
    for (int d = 0; d < 2; d++) start_traffic(d);
    #5000;
    settle();
    reg_rd(R_STATUS, v);
    if (v[5:0] != 6'b111111) tb_fail($sformatf("STATUS %08h in traffic: links and gates not all up", v));
    fork
      stop_rx_clock(0);
      stop_rx_clock(1);
    join
    #600;
    reg_rd(R_STATUS, v);
    if (v[7:0] != 8'h00) tb_fail($sformatf("STATUS %08h in idle: links, gates or flushes still on", v));
    t_start = $realtime + 100.0;
    #5000;
    t_end = $realtime - 100.0;
    $display("FIGURE idle_start_ns %0d", longint'(t_start));
    $display("FIGURE idle_end_ns %0d", longint'(t_end));
    for (int d = 0; d < 2; d++) begin
      dirs[d].quiet = 1;
      rx_run[d] = 1;
    end
    #400;
    for (int d = 0; d < 2; d++) dirs[d].quiet = 0;
    #3000;
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Registers

  task automatic test_regs();
    bit [31:0] v;
    longint c;
    int unmapped[$];
    run_limit_ns = 120000.0;
    rx_period[0] = rx_nominal / 1.0001;
    rx_period[1] = rx_nominal / 0.9999;
    initial_reset(0);

    // Reset values, links down so every region is gated
    reg_expect(R_ID, ID_VALUE);
    reg_expect(R_SCRATCH, 0);
    reg_expect(R_GATE_CTRL, 0);
    reg_expect(R_STATUS, 0, 32'h0000_00FF);
    reg_expect(R_TRIG_SW, 0);
    reg_expect(R_RATE_CTRL, 0);
    for (int d = 0; d < 2; d++) begin
      reg_expect(R_RATE_PPM[d], 0);
      reg_expect(R_RATE_STATUS[d], 0);
      reg_expect(R_RATE_COUNT[d], 0);
      reg_expect(R_DIR_BASE[d], 0);
      reg_expect(R_DIR_BASE[d] + 16'h1, 0);
      reg_expect(R_DIR_BASE[d] + 16'h2, 0, 32'h0000_0003);
      // Nothing is inserted or counted while the link is down
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        read_counter(d, i, c);
        if (c != 0) tb_fail($sformatf("direction %s counter %s is %0d after reset", dirs[d].name, counter_name[i], c));
      end
    end
    read_jam_rules();
    for (int r = 0; r < jam_rules; r++) begin
      reg_expect(R_RULE_BASE + 16'(32 * r + 16), 0);
      if (r == 0 || r == jam_rules - 1)
        for (int i = 0; i < 6; i++) begin
          reg_expect(R_RULE_BASE + 16'(32 * r + i), 0);
          reg_expect(R_RULE_BASE + 16'(32 * r + 8 + i), 0);
        end
      for (int d = 0; d < 2; d++) reg_expect(R_HITS_BASE[d] + 16'(r), 0);
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0006, 16'h000F, 16'h0017, 16'h0FFF, 16'h1003, 16'h1FFF, 16'h2004, 16'h3006, 16'h301F,
                 16'h3FFE, 16'h401A, 16'h405A, 16'h40C0 + 16, 16'h5000, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_wr(16'(unmapped[i]), 32'hFFFF_FFFF);
      reg_expect(16'(unmapped[i]), 0);
    end

    // Read and write
    for (int i = 0; i < 5; i++) begin
      bit [31:0] pats[5] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h0};
      reg_wr(R_SCRATCH, pats[i]);
      reg_expect(R_SCRATCH, pats[i]);
    end
    reg_wr(R_ID, 32'h0);
    reg_expect(R_ID, ID_VALUE);
    reg_wr(R_MATCH_INFO, 32'h0);
    reg_expect(R_MATCH_INFO, jam_rules);
    reg_wr(R_STATS_BASE[0], 32'h1234);
    reg_expect(R_STATS_BASE[0], 0);
    reg_wr(R_DIR_BASE[0] + 16'h1, 1000);
    reg_expect(R_DIR_BASE[0] + 16'h1, 768, 32'h3FF);
    dirs[0].delay = 768;
    reg_wr(R_DIR_BASE[1] + 16'h1, 32'h3FF);
    reg_expect(R_DIR_BASE[1] + 16'h1, 768, 32'h3FF);
    dirs[1].delay = 768;
    reg_wr(R_DIR_BASE[1] + 16'h1, 5);
    reg_expect(R_DIR_BASE[1] + 16'h1, 5, 32'h3FF);
    dirs[1].delay = 5;
    reg_wr(R_RATE_CTRL, 32'hFFFF_FFFF);
    reg_expect(R_RATE_CTRL, 3, 32'h3);
    reg_wr(R_RATE_CTRL, 0);
    for (int r = 0; r < jam_rules; r += (jam_rules - 1)) begin
      for (int i = 0; i < 6; i++) begin
        reg_wr(R_RULE_BASE + 16'(32 * r + i), 32'h1111_1111 * (i + 1) + r);
        reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), ~(32'h1111_1111 * (i + 1)));
      end
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), 32'hFFFF_F0F0);
      for (int i = 0; i < 6; i++) begin
        reg_expect(R_RULE_BASE + 16'(32 * r + i), 32'h1111_1111 * (i + 1) + r);
        reg_expect(R_RULE_BASE + 16'(32 * r + 8 + i), ~(32'h1111_1111 * (i + 1)));
      end
      reg_expect(R_RULE_BASE + 16'(32 * r + 16), 32'h0000_F0F0, 32'h0000_F7F7);
      for (int i = 0; i < 6; i++) begin
        reg_wr(R_RULE_BASE + 16'(32 * r + i), 0);
        reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), 0);
      end
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), 0);
      if (jam_rules == 1) break;
    end

    // Trigger bus
    set_trig(8'h5A);
    #20;
    reg_expect(R_TRIG_IN, 32'h5A, 32'hFF);
    set_trig(8'hA5);
    #20;
    reg_expect(R_TRIG_IN, 32'hA5, 32'hFF);
    for (int i = 0; i < 8; i++) trig_count[i] = 0;
    trig_counting = 1;
    reg_wr(R_TRIG_SW, 32'h0000_0093);
    #50;
    trig_counting = 0;
    for (int i = 0; i < 8; i++)
      if (trig_count[i] != ((8'h93 >> i) & 1))
        tb_fail($sformatf("TRIG_SW: trig_out[%0d] high for %0d cycles", i, trig_count[i]));
    reg_expect(R_TRIG_SW, 0);

    // Forced gates while idle, and access through a gate forced shut
    reg_wr(R_GATE_CTRL, 32'h55);
    reg_expect(R_GATE_CTRL, 32'h55, 32'hFF);
    reg_expect(R_STATUS, 32'h3C, 32'h3C);
    reg_wr(R_GATE_CTRL, 32'hAA);
    reg_expect(R_STATUS, 32'h00, 32'h3C);
    reg_wr(R_RULE_BASE + 16'h21, 32'hDEAD_BEEF);
    reg_expect(R_RULE_BASE + 16'h21, 32'hDEAD_BEEF);
    reg_wr(R_RULE_BASE + 16'h21, 0);
    reg_expect(R_DIR_BASE[0] + 16'h1, 768, 32'h3FF);
    read_counter(1, CNT_FRAMES, c);
    reg_expect(R_STATUS, 32'h00, 32'h3C);
    reg_wr(R_GATE_CTRL, 32'hFF);
    reg_expect(R_STATUS, 32'h00, 32'h3C);
    reg_wr(R_GATE_CTRL, 0);

    // Traffic, then the counters
    program_basic();
    set_delay(0, 100);
    set_delay(1, 7);
    for (int d = 0; d < 2; d++) start_traffic(d);
    #4000;
    reg_rd(R_STATUS, v);
    if (v[5:0] != 6'b111111) tb_fail($sformatf("STATUS %08h in traffic", v));
    settle();
    check_stats(0);
    check_stats(1);
    read_counter(0, CNT_FRAMES, c);
    reg_rd(R_STATS_BASE[1] + 16'(2 * CNT_JAMMED + 1), v);
    if (v != c[47:32]) tb_fail($sformatf("high word read after another counter's low word: %08h", v));
    fork
      drop_valid(0);
      drop_valid(1);
    join
    wait_gates_shut();
    clear_stats();
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        read_counter(d, i, c);
        if (c != 0)
          tb_fail($sformatf("direction %s counter %s is %0d after the clear", dirs[d].name, counter_name[i], c));
      end

    // Rule written while traffic flows: the changed rule is off for every header compared meanwhile
    dirs[0].quiet = 1;
    dirs[1].quiet = 1;
    for (int d = 0; d < 2; d++) start_traffic(d);
    #2000;
    begin
      rule_t nr = make_rule(3, 32'h0000_00C3, 32'h0000_00FF, ACT_DISCARD, 0, 1, 1);
      rule_t next_set[MAX_RULES];
      for (int r = 0; r < MAX_RULES; r++) next_set[r] = hw_rule[r];
      next_set[1] = nr;
      for (int d = 0; d < 2; d++) begin
        dirs[d].inv_rules = next_set;
        dirs[d].inv_rule = 1;
        dirs[d].invariant = 1;
      end
      #((dirs[0].delay + 120) * 1.2);
      write_rule(1, nr);
      #((dirs[0].delay + 120) * 1.2);
      for (int d = 0; d < 2; d++) dirs[d].invariant = 0;
    end
    #3000;

    // DELAY written in traffic: the input runs fill, the buffer still holds long frames,
    // and the write cuts the frame on the line
    for (int d = 0; d < 2; d++) begin
      dirs[d].pay_min = 500;
      dirs[d].pay_max = 520;
      dirs[d].p_short = 0;
      dirs[d].p_hit = 0;
      dirs[d].quiet = 1;
    end
    fork
      wait_quiet(0, 40);
      wait_quiet(1, 40);
    join
    // discarded frames would leave nothing on the line to cut
    write_rule(1, '0);
    write_rule(2, '0);
    set_delay(0, 768);
    for (int d = 0; d < 2; d++) start_traffic(d);
    #2500;
    dirs[0].quiet = 1;
    begin
      real t0 = $realtime;
      while ((dirs[0].queued_traffic() || dirs[0].quiet_blocks < 20 || !dirs[0].line_open ||
              dirs[0].line_data > 200) && $realtime - t0 < 5000.0) #1;
      if ($realtime - t0 >= 5000.0) tb_fail("no frame on the line to cut with a DELAY write");
    end
    begin
      longint aborts0 = dirs[0].aborts_tx;
      dirs[0].cw_window = 1;
      // the flush lands somewhere inside the access, so what is in flight may go from its start
      dirs[0].old_deadline = $realtime + 2000.0;
      dirs[0].mark_all_truncatable();
      dirs[0].model.soft_mode = 1;
      reg_wr(R_DIR_BASE[0] + 16'h1, 50);
      dirs[0].model.soft_mode = 0;
      dirs[0].event_soft($realtime + 600.0);
      dirs[0].delay = 50;
      #300;
      dirs[0].cw_window = 0;
      if (dirs[0].aborts_tx == aborts0)
        tb_fail("DELAY written in traffic: the frame on the line was not closed by EOFa");
    end
    dirs[0].quiet = 0;
    #4000;
    settle();
    check_stats(0);
    check_stats(1);
  endtask


  // Transmit FIFO: the interface's ready pattern at its worst place, and a one-pair
  // receive gap with the FIFO at its lowest level in traffic

  // Five low edges late inside a longest frame, each run at least 1,000 edges after
  // the one before, so that no 1,000 edges hold more than five
  longint ready_last_start[2] = '{-1000, -1000};

  task automatic ready_runs(int d, int runs);
    int made = 0;
    real t0 = $realtime;
    while (made < runs && $realtime - t0 < 40000.0) begin
      @(posedge tx_clk);
      if (tx_edges - ready_last_start[d] >= 1000 && dirs[d].line_open && dirs[d].line_data >= 400 &&
          dirs[d].line_data <= 480) begin
        ready_low_left[d] = 5;
        ready_last_start[d] = tx_edges;
        made++;
      end
    end
    if (made < runs) tb_fail($sformatf("tx%s: only %0d of %0d ready runs placed", dirs[d].name, made, runs));
  endtask

  // Receive clocks ppm against nominal, transmit clock the other way
  task automatic set_offset(real rx_ppm);
    for (int d = 0; d < 2; d++) rx_period[d] = rx_nominal / (1.0 + rx_ppm * 1.0e-6);
    tx_period = rx_nominal / (1.0 - rx_ppm * 1.0e-6);
    tb_note($sformatf("receive clocks %0.0f ppm, transmit clock %0.0f ppm", rx_ppm, -rx_ppm));
  endtask

  int level_low[2] = '{99, 99};
  int level_high[2] = '{0, 0};

  task automatic level_samples(int d, real span);
    bit [31:0] v;
    real t0 = $realtime;
    while ($realtime - t0 < span) begin
      reg_rd(R_DIR_BASE[d] + 16'h2, v);
      if (v[13:8] < level_low[d]) level_low[d] = v[13:8];
      if (v[13:8] > level_high[d]) level_high[d] = v[13:8];
      #500;
    end
  endtask

  // Write-side level in steady traffic. The specification's FIFO sizing has it dip
  // to 13 with the receive side 200 ppm slow and peak at 21 with it 200 ppm fast.
  localparam int LEVEL_MIN = 13;
  localparam int LEVEL_MAX = 21;
  localparam real LEVEL_SETTLE_NS = 2000.0;
  localparam int LEVEL_SETTLE_EDGES = 1000;

  task automatic level_band(string what, real span);
    bit [31:0] v;
    int level;
    int low[2] = '{99, 99};
    int high[2] = '{0, 0};
    int outside[2] = '{0, 0};
    int first_bad[2] = '{0, 0};
    real first_at[2] = '{0.0, 0.0};
    int reads[2] = '{0, 0};
    longint low_edges[2];
    real t0 = $realtime;

    // Settled: no receive gap for 2 us, and no low ready edge for the 1,000 edges that
    // the ready pattern's recovery takes
    while ($realtime - t0 < 20000.0 &&
           ($realtime - rx_gap_at[0] < LEVEL_SETTLE_NS || $realtime - rx_gap_at[1] < LEVEL_SETTLE_NS ||
            tx_edges - ready_low_at[0] < LEVEL_SETTLE_EDGES || tx_edges - ready_low_at[1] < LEVEL_SETTLE_EDGES))
      #10;
    if ($realtime - t0 >= 20000.0) begin
      tb_fail($sformatf("level band, %s: traffic never steady", what));
      return;
    end

    // One direction after the other, so that each is read back to back (about every 160 ns)
    t0 = $realtime;
    for (int d = 0; d < 2; d++) low_edges[d] = ready_low_edges[d];
    for (int d = 0; d < 2; d++) begin
      real start = $realtime;
      while ($realtime - start < span) begin
        reg_rd(R_DIR_BASE[d] + 16'h2, v);
        level = v[13:8];
        reads[d]++;
        if (level < low[d]) low[d] = level;
        if (level > high[d]) high[d] = level;
        if (level < LEVEL_MIN || level > LEVEL_MAX) begin
          if (outside[d] == 0) begin
            first_bad[d] = level;
            first_at[d] = $realtime;
          end
          outside[d]++;
        end
      end
    end

    for (int d = 0; d < 2; d++) begin
      tb_note($sformatf("direction %s, %s: write-side level %0d to %0d in %0d reads", dirs[d].name, what,
                        low[d], high[d], reads[d]));
      if (rx_gap_at[d] >= t0 || ready_low_edges[d] != low_edges[d])
        tb_fail($sformatf("level band, %s: direction %s had a receive gap or a low ready edge", what,
                          dirs[d].name));
      if (reads[d] < 20) tb_fail($sformatf("level band, %s: direction %s read only %0d times", what,
                                             dirs[d].name, reads[d]));
      if (outside[d] > 0)
        tb_fail($sformatf("direction %s, %s: write-side level %0d at %0.3f ns, outside %0d to %0d (%0d of %0d reads)",
                          dirs[d].name, what, first_bad[d], first_at[d], LEVEL_MIN, LEVEL_MAX, outside[d],
                          reads[d]));
    end
  endtask

  // Wait with the receive side slow until the level has come down to the given value
  task automatic level_down(int most);
    bit [31:0] v;
    int level[2] = '{99, 99};
    real t0 = $realtime;
    while ((level[0] > most || level[1] > most) && $realtime - t0 < 40000.0)
      for (int d = 0; d < 2; d++) begin
        reg_rd(R_DIR_BASE[d] + 16'h2, v);
        level[d] = v[13:8];
      end
    if (level[0] > most || level[1] > most)
      tb_fail($sformatf("write-side level %0d and %0d, not down to %0d in 40 us", level[0], level[1], most));
  endtask

  task automatic test_fifo();
    longint ins0[2], del0[2], ins1[2], del1[2];
    longint aborts0[2];
    run_limit_ns = 120000.0;
    initial_reset(0);
    read_jam_rules();
    // Every frame hits an insert rule with N = 15, so each gap takes 15 R_RDY and
    // keeps the two deletable fill blocks that the interface asks for
    write_rule(0, make_rule(0, 32'h0, 32'h0, ACT_INSERT, 15, 1, 1));
    for (int d = 0; d < 2; d++) begin
      dirs[d].pay_min = 528;
      dirs[d].pay_max = 528;
      dirs[d].p_short = 0;
      dirs[d].p_rrdy = 0;
      dirs[d].p_other = 0;
      dirs[d].p_cerr = 0;
      dirs[d].gap_blocks = 17;
      dirs[d].no_eofa = 1;
      dirs[d].model.log_blocks = 1;
      dirs[d].ft_on = 1;
    end

    // Link start at equal clocks, so that the level settles and nothing is
    // inserted or deleted while the counters are read
    for (int d = 0; d < 2; d++) begin
      dirs[d].traffic = 1;
      dirs[d].quiet = 1;
      dirs[d].junk_allow += 2;
      dirs[d].model.unc[CNT_CODE_ERR]++;
      rx_hold[d] = 0;
    end
    #1500;
    for (int d = 0; d < 2; d++) begin
      read_counter(d, CNT_FILL_INS, ins0[d]);
      read_counter(d, CNT_FILL_DEL, del0[d]);
      aborts0[d] = dirs[d].aborts_tx;
    end

    // Receive 200 ppm slow: the level sits at the insert threshold, and every
    // frame has valid low for one pair after its header. The clocks move only once
    // the pins show the first frame, from where the bench counts.
    for (int d = 0; d < 2; d++) begin
      dirs[d].gap1_frames = 20;
      dirs[d].quiet = 0;
    end
    while (!dirs[0].ft_started || !dirs[1].ft_started) #10;
    set_offset(-100.0);
    fork
      level_samples(0, 6000.0);
      level_samples(1, 6000.0);
    join
    while (dirs[0].gap1_made < 20 || dirs[1].gap1_made < 20) #100;
    #1000;
    for (int d = 0; d < 2; d++) begin
      tb_note($sformatf("direction %s: %0d frames with a one-pair gap, write-side level %0d to %0d in traffic",
                        dirs[d].name, dirs[d].gap1_made, level_low[d], level_high[d]));
      if (level_high[d] > 16)
        tb_fail($sformatf("direction %s: level up to %0d, not at the insert threshold", dirs[d].name,
                          level_high[d]));
      if (dirs[d].aborts_tx != aborts0[d])
        tb_fail($sformatf("tx%s: %0d frames aborted after one-pair receive gaps", dirs[d].name,
                          dirs[d].aborts_tx - aborts0[d]));
    end

    // Valid low between frames, so that the compensation inserts fill. The level
    // then starts some frames below 6 entries, where a one-pair gap may close them,
    // so these frames have none.
    for (int d = 0; d < 2; d++) dirs[d].gap_valid_low = 6;
    #3000;

    // Level band with the receive side slow, now at the insert threshold, and gaps off
    for (int d = 0; d < 2; d++) dirs[d].gap_valid_low = 0;
    level_band("receive 200 ppm slow", 4000.0);

    // Receive 200 ppm fast with the ready pattern, the level band once it has
    // recovered, then slow with the ready pattern
    set_offset(100.0);
    fork
      ready_runs(0, 8);
      ready_runs(1, 8);
    join
    level_band("receive 200 ppm fast", 4000.0);
    set_offset(-100.0);
    fork
      ready_runs(0, 8);
      ready_runs(1, 8);
    join
    #3000;

    // Equal clocks again, so that the counters stand still for the last read. The
    // ready runs leave the level at the delete threshold, where a deletion can still
    // fall after the last frame and the pins cannot place it, so the slow receive
    // side first brings it into the middle of the band.
    level_down(17);
    set_offset(0.0);
    #2000;
    settle();
    for (int d = 0; d < 2; d++) begin
      read_counter(d, CNT_FILL_INS, ins1[d]);
      read_counter(d, CNT_FILL_DEL, del1[d]);
      tb_note($sformatf("direction %s: %0d low edges, fill inserted %0d and deleted %0d, at the pins %0d and %0d",
                        dirs[d].name, ready_low_edges[d], ins1[d] - ins0[d], del1[d] - del0[d], dirs[d].ft_ins,
                        dirs[d].ft_del));
      if (ins1[d] - ins0[d] != dirs[d].ft_ins || del1[d] - del0[d] != dirs[d].ft_del)
        tb_fail($sformatf("direction %s: fill counters %0d inserted, %0d deleted; %0d and %0d sent", dirs[d].name,
                          ins1[d] - ins0[d], del1[d] - del0[d], dirs[d].ft_ins, dirs[d].ft_del));
      if (dirs[d].aborts_tx != aborts0[d])
        tb_fail($sformatf("tx%s: %0d frames aborted within the ready pattern", dirs[d].name,
                          dirs[d].aborts_tx - aborts0[d]));
      check_stats(d);
    end
  endtask

  initial begin : main
    int seed;
    real p;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", p) && p > 0.0) core_period = p;
    rx_period = '{rx_nominal, rx_nominal};
    dirs[0] = new(0);
    dirs[1] = new(1);
    tb_note($sformatf("test %s, core period %0.3f ns", test_name, core_period));
    fork
      run_core_clock();
      run_tx_clock();
      run_cfg_clock();
      run_rx_clock(0);
      run_rx_clock(1);
    join_none
    started = 1;
  end

  initial begin
    wait (started);
    case (test_name)
      "workload", "capacity", "latency", "delays", "jam", "linkloss", "late", "rate", "resets", "idle", "regs",
      "fifo": ;
      default: begin
        tb_fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capacity") begin
      test_capacity();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "delays") begin
      test_delays();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "jam") begin
      test_jam();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "linkloss") begin
      test_linkloss();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "late") begin
      test_late();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rate") begin
      test_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end


  initial begin
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo") begin
      test_fifo();
      finish_run();
    end
  end

endmodule
