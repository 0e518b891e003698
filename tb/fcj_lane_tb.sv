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
  logic core_rst_n = 1;
  logic tx_rst_n = 1;
  logic cfg_rst_n = 1;
  logic rx_rst_n[2] = '{1, 1};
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

  // Cycles of the limited rule's line, its mark line and a TRIG_SW witness line
  bit mark_watch = 0;
  int mark_rule = 0;
  int witness_line = 5;
  longint core_cycles = 0;
  longint rule_line_at[$];
  longint mark_line_at[$];
  longint witness_at[$];
  longint own_line_at[$];

  always @(negedge core_clk) begin
    core_cycles++;
    if (trig_counting)
      for (int i = 0; i < 8; i++) if (trig_out[i] === 1'b1) trig_count[i]++;
    if (mark_watch) begin
      if (trig_out[mark_rule] === 1'b1) rule_line_at.push_back(core_cycles);
      if (trig_out[4 + mark_rule] === 1'b1) mark_line_at.push_back(core_cycles);
      if (trig_out[witness_line] === 1'b1) witness_at.push_back(core_cycles);
      if (trig_out[1] === 1'b1) own_line_at.push_back(core_cycles);
    end
    if (tx_checks && !tx_in_reset && core_rst_n === 1'b1 && $isunknown(trig_out))
      tb_fail("trig_out unknown");
  end

  // Register port

  // One process drives the port, so each access in a test stays small
  bit port_write;
  bit [15:0] port_addr;
  bit [31:0] port_wdata;
  bit [31:0] port_rdata;
  longint port_req_cycle;
  event port_go;
  event port_done;

  task automatic run_register_port();
    int n;
    forever begin
      @(port_go);
      @(negedge cfg_clk);
      reg_addr = port_addr;
      reg_write = port_write;
      reg_wdata = port_wdata;
      reg_req = 1;
      port_req_cycle = core_cycles;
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
  endtask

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

  string tests[$];
  string test_now;
  bit test_running = 0;
  event test_go;
  bit test_closed = 0;
  real test_start = 0.0;

  task automatic close_test();
    if (test_closed) return;
    test_closed = 1;
    for (int d = 0; d < 2; d++)
      if (dirs[d] != null) begin
        if (dirs[d].model.ambiguous > 0)
          tb_fail($sformatf("direction %s: the bench made R_RDY insertion and deletion due together", dirs[d].name));
        tb_note($sformatf("tx%s: %0d words matched, %0d frames, %0d aborts, %0d words given up, %0d pairs",
                          dirs[d].name, dirs[d].words_matched, dirs[d].frames_tx, dirs[d].aborts_tx,
                          dirs[d].words_skipped, dirs[d].tx_pairs));
      end
    if (tests.size() < 2) return;
    if (fail_count == test_fail_base) tb_note($sformatf("test %s passed", test_name));
    else tb_note($sformatf("test %s failed, %0d checks failed", test_name, fail_count - test_fail_base));
  endtask

  task automatic finish_run();
    if (run_done) return;
    run_done = 1;
    close_test();
    if (fail_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d checks failed", fail_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each test's limit counts from its own start, so a list run has their sum
  initial begin : watchdog
    #1;
    while ($realtime < test_start + run_limit_ns) #1000;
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
    jam_limit();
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

  // Jam limit: a rule limited to LIMIT_K verdicts on a live link, with headers that
  // can hit it in both directions. Rule 3 hits half the headers that the limited
  // rule 0 hits, those with bit 0 of word 1 clear, so of the headers that the spent
  // rule would have won, half are invalidated and half pass.

  localparam int LIMIT_RULE = 0;
  localparam int LIMIT_NEXT = 3;
  localparam int LIMIT_K = 3;

  // ACTION alone, as software arms a rule
  task automatic arm_action(int r, bit [31:0] v);
    reg_wr(R_RULE_BASE + 16'(32 * r + 16), v);
    hw_rule[r] = rule_from_action(hw_rule[r], v);
    for (int d = 0; d < 2; d++) dirs[d].model.write_action(r, v);
  endtask

  // With hold set, no header that can hit the limited rule is made, and those on
  // their way have been compared when this returns
  task automatic hold_limited(bit hold);
    for (int d = 0; d < 2; d++) dirs[d].spaced_hold = hold;
    if (hold) #(300.0 + 2.4 * dirs[0].delay);
  endtask

  task automatic read_hits(int r, output longint hits[2]);
    bit [31:0] v;
    for (int d = 0; d < 2; d++) begin
      reg_rd(R_HITS_BASE[d] + 16'(r), v);
      hits[d] = v;
    end
  endtask

  // Spent mark of the limited rule, from the arming on
  task automatic mark_window(bit open);
    if (open) begin
      rule_line_at.delete();
      mark_line_at.delete();
      witness_at.delete();
      own_line_at.delete();
    end
    mark_watch = open;
  endtask

  function automatic string cycles_str(longint at[$]);
    string text = "";
    foreach (at[i]) if (i < 8) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", at[i])};
    if (at.size() > 8) text = {text, $sformatf(" and %0d more", at.size() - 8)};
    return (at.size() == 0) ? "none" : text;
  endfunction

  function automatic bit same_cycles(longint a[$], longint b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // Line 4+i must be high in exactly the cycles of the TRIG_SW pulses, which the
  // witness line shows, and, with a mark due, in the cycle of the arming's last
  // pulse on line i. Returns how many TRIG_SW pulses merged with the mark.
  function automatic int mark_check(string what, longint marks);
    longint want[$];
    int merged = 0;
    want = witness_at;
    if (marks > 1)
      tb_fail($sformatf("%s: %0d marks predicted for one arming", what, marks));
    if (marks > 0) begin
      if (rule_line_at.size() == 0)
        tb_fail($sformatf("%s: a mark is due but trig_out[%0d] never pulsed", what, mark_rule));
      else begin
        foreach (witness_at[i]) if (witness_at[i] == rule_line_at[$]) merged = 1;
        if (!merged) want.push_back(rule_line_at[$]);
      end
    end
    want.sort();
    if (!same_cycles(want, mark_line_at))
      tb_fail($sformatf("%s: trig_out[%0d] high in cycles %s, expected %s (trig_out[%0d] in %s, TRIG_SW in %s)",
                        what, 4 + mark_rule, cycles_str(mark_line_at), cycles_str(want), mark_rule,
                        cycles_str(rule_line_at), cycles_str(witness_at)));
    return merged;
  endfunction

  // One arming of the limited rule with traffic for span_ns. Returns the verdicts
  // of the rule in each direction.
  task automatic jam_limit_round(bit [31:0] armed, real span_ns, output longint verdicts[2]);
    longint hits0[2], hits1[2], model0[2];
    longint crc0, passed0, clean0, marks0;
    real span_end;
    bit [31:0] left;
    int expected;
    read_hits(LIMIT_RULE, hits0);
    marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
    mark_window(1);
    crc0 = dirs[0].crc_inverted + dirs[1].crc_inverted;
    passed0 = dirs[0].model.counts.passed_on[LIMIT_RULE];
    clean0 = dirs[0].model.counts.passed_clean[LIMIT_RULE];
    for (int d = 0; d < 2; d++) model0[d] = dirs[d].model.hits[LIMIT_RULE];

    arm_action(LIMIT_RULE, armed);
    #100;
    hold_limited(0);

    // Other registers are written while the rule counts, so a lowering that loads
    // more of ACTION than its count shows in the read below
    span_end = $realtime + span_ns;
    while ($realtime < span_end) begin
      reg_wr(R_SCRATCH, $urandom);
      #200;
    end
    hold_limited(1);

    // What is left, with every other field as written
    left = armed;
    if (armed[11]) left[23:16] = 0;
    reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), left);
    if (dirs[0].model.read_action(LIMIT_RULE) != left)
      tb_fail($sformatf("jam limit: the model leaves ACTION %08h, %08h expected", dirs[0].model.read_action(LIMIT_RULE), left));

    // Hit counters against the model, direction by direction. The next rule's go on
    // counting in the traffic and are checked once it has settled.
    read_hits(LIMIT_RULE, hits1);
    for (int d = 0; d < 2; d++) begin
      verdicts[d] = hits1[d] - hits0[d];
      if (verdicts[d] != dirs[d].model.hits[LIMIT_RULE] - model0[d])
        tb_fail($sformatf("jam limit: direction %s rule %0d hit %0d times, the model %0d", dirs[d].name,
                          LIMIT_RULE, verdicts[d], dirs[d].model.hits[LIMIT_RULE] - model0[d]));
    end
    if (armed[11]) begin
      expected = armed[23:16];
      if (verdicts[0] + verdicts[1] != expected)
        tb_fail($sformatf("jam limit: %0d verdicts of rule %0d armed with %0d", verdicts[0] + verdicts[1],
                          LIMIT_RULE, expected));
      if (dirs[0].model.counts.passed_clean[LIMIT_RULE] == clean0 ||
          dirs[0].model.counts.passed_on[LIMIT_RULE] - passed0 == dirs[0].model.counts.passed_clean[LIMIT_RULE] - clean0)
        tb_fail("jam limit: the spent rule did not pass headers both to the next rule and through");
    end else if (verdicts[0] + verdicts[1] == 0)
      tb_fail($sformatf("jam limit: rule %0d without its limit gave no verdict", LIMIT_RULE));

    // One mark when an arming of 1 or more runs out, and the model agrees
    if (rule_line_at.size() != verdicts[0] + verdicts[1])
      tb_fail($sformatf("jam limit: trig_out[%0d] pulsed %0d times for %0d verdicts", LIMIT_RULE,
                        rule_line_at.size(), verdicts[0] + verdicts[1]));
    expected = (jam_rules == 4 && armed[11] && armed[23:16] != 0) ? 1 : 0;
    if (dirs[0].model.counts.marks[LIMIT_RULE] - marks0 != expected)
      tb_fail($sformatf("jam limit: the model gives %0d marks for ACTION %08h, %0d expected",
                        dirs[0].model.counts.marks[LIMIT_RULE] - marks0, armed, expected));
    void'(mark_check($sformatf("jam limit, ACTION %08h", armed), dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
    mark_window(0);

    // Corrupted CRC words at the pins, one a verdict
    if (dirs[0].crc_inverted + dirs[1].crc_inverted - crc0 != verdicts[0] + verdicts[1])
      tb_fail($sformatf("jam limit: %0d CRC words inverted for %0d verdicts",
                        dirs[0].crc_inverted + dirs[1].crc_inverted - crc0, verdicts[0] + verdicts[1]));
    tb_note($sformatf("jam limit: ACTION %08h gave %0d verdicts in A and %0d in B; of the headers it would have won, %0d hit rule %0d and %0d passed",
                      armed, verdicts[0], verdicts[1],
                      dirs[0].model.counts.passed_on[LIMIT_RULE] - passed0 - (dirs[0].model.counts.passed_clean[LIMIT_RULE] - clean0),
                      LIMIT_NEXT, dirs[0].model.counts.passed_clean[LIMIT_RULE] - clean0));
  endtask

  task automatic jam_limit();
    rule_t limited = make_rule(0, 32'h21, 32'hFF, ACT_CORRUPT, 0, 1, 1);
    rule_t next = make_rule(0, 32'h01, 32'h0F, ACT_INVALIDATE, 0, 1, 1);
    bit [31:0] armed;
    longint verdicts[2];
    longint total[2] = '{0, 0};
    longint trig0;
    run_limit_ns += 500000.0;

    // One set of counts for both directions, a short delay alike in both
    dirs[1].model.counts = dirs[0].model.counts;
    for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
    fork
      set_delay(0, 6);
      set_delay(1, 6);
    join
    clear_rules();
    write_rule(2, make_rule(0, 32'h30, 32'hFF, ACT_DISCARD, 0, 1, 1));
    next.mask[1] = 32'h1;
    write_rule(LIMIT_NEXT, next);
    limited.enable = 0;
    write_rule(LIMIT_RULE, limited);

    for (int d = 0; d < 2; d++) begin
      dirs[d].dense_short = 0;
      dirs[d].min_frames = 0;
      dirs[d].burst_max = 0;
      dirs[d].pay_min = 0;
      dirs[d].pay_max = 8;
      dirs[d].p_short = 100;
      dirs[d].short_space = 0;
      dirs[d].gap_min = 0;
      dirs[d].gap_max = 8;
      dirs[d].p_rrdy = 200;
      dirs[d].rrdy_max = 2;
      dirs[d].p_hit = 900;
      dirs[d].spaced_rule = LIMIT_RULE;
      dirs[d].spaced_hold = 1;
      start_traffic(d);
    end
    #500;
    trig0 = trig_count[LIMIT_RULE];
    trig_counting = 1;

    // Armed, spent, armed again by a write of the same word
    limited.enable = 1;
    limited.limit = 1;
    limited.jam_count = LIMIT_K;
    armed = rule_action_word(limited);
    repeat (2) begin
      jam_limit_round(armed, 1500.0, verdicts);
      for (int d = 0; d < 2; d++) total[d] += verdicts[d];
    end
    if (total[0] == 0 || total[1] == 0)
      tb_fail($sformatf("jam limit: verdicts in one direction only (A %0d, B %0d)", total[0], total[1]));

    // Counts of 1 and 2, and an arming of 0 that gives nothing
    for (int k = 0; k < 3; k++) begin
      limited.jam_count = (k == 2) ? 0 : k + 1;
      jam_limit_round(rule_action_word(limited), 1000.0, verdicts);
      for (int d = 0; d < 2; d++) total[d] += verdicts[d];
    end
    jam_limit_stop(limited, verdicts);
    for (int d = 0; d < 2; d++) total[d] += verdicts[d];

    // LIMIT at 0 with a count: every header hits and the count stays
    limited.limit = 0;
    limited.jam_count = 5;
    jam_limit_round(rule_action_word(limited), 800.0, verdicts);
    for (int d = 0; d < 2; d++) total[d] += verdicts[d];

    for (int d = 0; d < 2; d++) dirs[d].spaced_rule = -1;
    settle();
    trig_counting = 0;
    if (trig_count[LIMIT_RULE] - trig0 != total[0] + total[1])
      tb_fail($sformatf("jam limit: trig_out[%0d] high for %0d cycles, %0d verdicts", LIMIT_RULE,
                        trig_count[LIMIT_RULE] - trig0, total[0] + total[1]));
    check_stats(0);
    check_stats(1);

    jam_limit_cut(limited);
    jam_limit_late(limited);
    jam_mark_sweeps(limited);
  endtask

  // A stop by a count of 0 with LIMIT set, written between verdicts, leaves no mark
  task automatic jam_limit_stop(rule_t limited, output longint verdicts[2]);
    longint hits0[2], hits1[2], hits2[2], marks0;
    bit [31:0] stop;
    limited.jam_count = 40;
    read_hits(LIMIT_RULE, hits0);
    marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
    mark_window(1);
    arm_action(LIMIT_RULE, rule_action_word(limited));
    #100;
    hold_limited(0);
    #300;
    hold_limited(1);
    read_hits(LIMIT_RULE, hits1);
    limited.jam_count = 0;
    stop = rule_action_word(limited);
    arm_action(LIMIT_RULE, stop);
    #100;
    hold_limited(0);
    #600;
    hold_limited(1);
    reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), stop);
    read_hits(LIMIT_RULE, hits2);
    for (int d = 0; d < 2; d++) verdicts[d] = hits2[d] - hits0[d];
    if (hits1[0] + hits1[1] == hits0[0] + hits0[1] || hits2[0] + hits2[1] != hits1[0] + hits1[1])
      tb_fail($sformatf("jam limit stop: %0d verdicts before the stop, %0d after", hits1[0] + hits1[1] - hits0[0] - hits0[1],
                        hits2[0] + hits2[1] - hits1[0] - hits1[1]));
    if (dirs[0].model.counts.marks[LIMIT_RULE] != marks0)
      tb_fail("jam limit stop: the model gives a mark");
    void'(mark_check("jam limit stop", 0));
    mark_window(0);
    tb_note($sformatf("jam limit stop: %0d verdicts before the stop, none after", verdicts[0] + verdicts[1]));
  endtask

  int cut_dir = -1;

  task automatic cut_watch(int d, longint uses0);
    while (cut_dir < 0) begin
      @(negedge rx_clk[d]);
      #0.05;
      if (cut_dir < 0 && dirs[d].model.uses != uses0 &&
          dirs[d].last_pair_end - dirs[d].delay - 2 >= dirs[d].model.last_used_blk) begin
        cut_dir = d;
        rx_hold[d] = 1;
        dirs[d].model.release_upto(dirs[d].last_pair_end - dirs[d].delay - 2);
        dirs[d].event_link_down();
        dirs[d].event_flush(0, 0, $realtime + 600.0);
        dirs[d].abort_stream();
        dirs[d].quiet = 1;
        dirs[d].cw_window = 1;
      end
    end
  endtask

  // Flushed after the verdict. The rule is armed with 1, and the direction that
  // takes it drops valid in the pair that lets the header's last block leave the
  // buffer. The link goes down, and the flush drops the rest of the frame at a
  // place the model knows.
  task automatic jam_limit_cut(rule_t limited);
    longint hits0[2], hits1[2], marks0, uses0[2];
    int cut = -1;
    real give_up;
    limited.limit = 1;
    limited.jam_count = 1;
    read_hits(LIMIT_RULE, hits0);
    marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
    for (int d = 0; d < 2; d++) uses0[d] = dirs[d].model.uses;
    for (int d = 0; d < 2; d++) begin
      dirs[d].spaced_rule = LIMIT_RULE;
      dirs[d].spaced_hold = 1;
      start_traffic(d);
    end
    #500;
    mark_window(1);
    arm_action(LIMIT_RULE, rule_action_word(limited));
    #100;

    // One watcher per direction, each forked with its own constant. A loop copy
    // declared in the fork is shared by both processes in the simulator once it
    // indexes the clock edge, so both would watch direction B.
    cut_dir = -1;
    fork
      cut_watch(0, uses0[0]);
      cut_watch(1, uses0[1]);
    join_none
    hold_limited(0);
    give_up = $realtime + 3000.0;
    while (cut_dir < 0 && $realtime < give_up) #5;
    if (cut_dir < 0) begin
      cut_dir = 2;
      tb_fail("jam limit cut: the armed rule gave no verdict");
    end
    cut = cut_dir;
    #20;
    hold_limited(1);
    #1200;
    if (cut < 2) begin
      rx_hold[cut] = 0;
      #300;
      dirs[cut].cw_window = 0;
      dirs[cut].quiet = 0;
    end
    limited.jam_count = 0;
    reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), rule_action_word(limited));
    read_hits(LIMIT_RULE, hits1);
    if (hits1[0] + hits1[1] - hits0[0] - hits0[1] != 1)
      tb_fail($sformatf("jam limit cut: %0d verdicts counted for a count of 1", hits1[0] + hits1[1] - hits0[0] - hits0[1]));
    else if (cut < 2 && hits1[cut] == hits0[cut])
      tb_fail($sformatf("jam limit cut: direction %s was flushed, the verdict counted in the other", dirs[cut].name));
    if (dirs[0].model.read_action(LIMIT_RULE) != rule_action_word(limited) ||
        dirs[0].model.counts.marks[LIMIT_RULE] - marks0 != 1)
      tb_fail($sformatf("jam limit cut: the model leaves ACTION %08h and gives %0d marks", dirs[0].model.read_action(LIMIT_RULE),
                        dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
    void'(mark_check("jam limit cut", dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
    mark_window(0);
    if (cut < 2) tb_note($sformatf("jam limit cut: direction %s flushed behind the verdict", dirs[cut].name));
  endtask

  // Late verdicts. At D = 0 direction A drops valid inside each header made to
  // hit the limited rule, so the header can leave the buffer after its SOF has
  // left the line. The rule is armed with 1 for direction A, and the hold comes
  // back as soon as the model has used the count, so that frame is the only one
  // with a gap. Armings go on until one has its verdict counted late.
  task automatic jam_limit_late(rule_t limited);
    longint hits0[2], hits1[2], marks0, late0, late1, uses0;
    real give_up;
    int late_armings = 0;
    int round_count = 0;
    for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
    fork
      set_delay(0, 0);
      set_delay(1, 0);
    join
    write_rule(2, '0);
    write_rule(LIMIT_NEXT, '0);
    limited.dir_b = 0;
    limited.limit = 1;
    limited.jam_count = 0;
    arm_action(LIMIT_RULE, rule_action_word(limited));
    dirs[0].late_on_hit = 1;
    dirs[0].late_gap_min = 4;
    dirs[0].late_gap_max = 20;
    dirs[0].uf_unknown = 1;
    for (int d = 0; d < 2; d++) start_traffic(d);
    #500;
    for (int round = 0; round < 16 && late_armings == 0; round++) begin
      round_count = round + 1;
      read_hits(LIMIT_RULE, hits0);
      read_counter(0, CNT_LATE, late0);
      marks0 = dirs[0].model.counts.marks[LIMIT_RULE];
      mark_window(1);
      limited.jam_count = 1;
      arm_action(LIMIT_RULE, rule_action_word(limited));
      #100;
      uses0 = dirs[0].model.uses;
      hold_limited(0);
      give_up = $realtime + 2000.0;
      while (dirs[0].model.uses == uses0 && $realtime < give_up) #1;
      hold_limited(1);
      #300;
      limited.jam_count = 0;
      reg_expect(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), rule_action_word(limited));
      read_hits(LIMIT_RULE, hits1);
      read_counter(0, CNT_LATE, late1);
      if (hits1[0] - hits0[0] != 1 || hits1[1] != hits0[1])
        tb_fail($sformatf("jam limit late: %0d verdicts in A and %0d in B for a count of 1 in A", hits1[0] - hits0[0],
                          hits1[1] - hits0[1]));
      if (dirs[0].model.counts.marks[LIMIT_RULE] - marks0 != 1)
        tb_fail($sformatf("jam limit late: the model gives %0d marks", dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
      void'(mark_check("jam limit late", dirs[0].model.counts.marks[LIMIT_RULE] - marks0));
      mark_window(0);
      if (late1 - late0 > 1)
        tb_fail($sformatf("jam limit late: %0d late verdicts for one frame with a gap", late1 - late0));
      if (late1 != late0) late_armings++;
    end
    if (late_armings == 0) tb_fail("jam limit late: no arming had its verdict late");
    else tb_note($sformatf("jam limit late: the last count went to a late verdict in arming %0d", round_count));
    dirs[0].late_on_hit = 0;
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // ACTION, GATE_CTRL and TRIG_SW writes swept over the last verdict of armings
  // of 1. With action 7 on the limited rule and no other rule enabled the stream
  // does not depend on where a write lands, so the counters are cleared after.
  localparam int SWEEP_STEPS = 40;
  localparam real SWEEP_STEP_NS = 3.0;
  localparam real SWEEP_RELEASE_NS = 200.0;

  task automatic jam_mark_sweeps(rule_t limited);
    string kinds[3] = '{"ACTION", "GATE_CTRL", "TRIG_SW"};
    bit [31:0] armed, disarmed, left;
    longint hits0[2], hits1[2], verdicts, marks, cw_mark[2];
    longint issue, lag_lo[3], lag_hi[3];
    longint land_lo = 1 << 30, land_hi = -(1 << 30);
    int outcome[4];
    int merged;
    string what;
    write_rule(2, '0);
    write_rule(LIMIT_NEXT, '0);
    limited.action = 7;
    limited.dir_b = 1;
    limited.limit = 1;
    limited.jam_count = 1;
    armed = rule_action_word(limited);
    limited.enable = 0;
    limited.jam_count = 3;
    disarmed = rule_action_word(limited);
    limited.jam_count = 0;
    arm_action(LIMIT_RULE, rule_action_word(limited));
    for (int d = 0; d < 2; d++) begin
      dirs[d].spaced_rule = LIMIT_RULE;
      dirs[d].spaced_hold = 1;
      start_traffic(d);
    end
    #500;

    for (int kind = 0; kind < 3; kind++) begin
      outcome = '{default: 0};
      merged = 0;
      lag_lo[kind] = 1 << 30;
      lag_hi[kind] = -(1 << 30);
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        real t0;
        what = $sformatf("%s sweep, step %0d", kinds[kind], step);
        read_hits(LIMIT_RULE, hits0);
        mark_window(1);
        arm_action(LIMIT_RULE, armed);
        #100;
        t0 = $realtime;
        fork
          begin
            wait_until(t0 + SWEEP_RELEASE_NS);
            hold_limited(0);
          end
          begin
            wait_until(t0 + SWEEP_RELEASE_NS - 40.0 + SWEEP_STEP_NS * step);
            case (kind)
              0: begin
                arm_action(LIMIT_RULE, disarmed);
                issue = port_req_cycle;
              end
              1: begin
                reg_wr(R_GATE_CTRL, 32'h20);
                issue = port_req_cycle;
                #100;
                reg_wr(R_GATE_CTRL, 32'h0);
              end
              default: begin
                reg_wr(R_TRIG_SW, 32'h30);
                issue = port_req_cycle;
              end
            endcase
          end
        join
        #400;
        hold_limited(1);
        if (kind == 2 && witness_at.size() > 0) begin
          if (witness_at[0] - issue < land_lo) land_lo = witness_at[0] - issue;
          if (witness_at[0] - issue > land_hi) land_hi = witness_at[0] - issue;
        end
        reg_rd(R_RULE_BASE + 16'(32 * LIMIT_RULE + 16), left);
        read_hits(LIMIT_RULE, hits1);
        mark_window(0);
        verdicts = hits1[0] + hits1[1] - hits0[0] - hits0[1];
        marks = mark_line_at.size() - witness_at.size();
        if (rule_line_at.size() != verdicts)
          tb_fail($sformatf("%s: trig_out[%0d] pulsed %0d times for %0d verdicts", what, mark_rule,
                            rule_line_at.size(), verdicts));
        if (rule_line_at.size() > 0) begin
          if (rule_line_at[0] - issue < lag_lo[kind]) lag_lo[kind] = rule_line_at[0] - issue;
          if (rule_line_at[0] - issue > lag_hi[kind]) lag_hi[kind] = rule_line_at[0] - issue;
        end
        if (kind == 0) begin
          // Disabled with a count of 3: no verdict, the old rule judged (count as
          // written), the new count lowered, or the mark before the write
          bit [31:0] lowered = disarmed;
          lowered[23:16] = 2;
          // A header in its first compare cycle at the write can meet the old
          // enable and the new count, after the mark too
          if (verdicts == 0 && marks == 0 && left == disarmed) outcome[0]++;
          else if (verdicts == 1 && marks == 0 && left == disarmed) outcome[1]++;
          else if (verdicts == 1 && marks == 0 && left == lowered) outcome[2]++;
          else if (verdicts == 1 && marks == 1 && left == disarmed) outcome[3]++;
          else if (verdicts == 2 && marks == 1 && left == lowered) outcome[3]++;
          else
            tb_fail($sformatf("%s: %0d verdicts, %0d marks and ACTION %08h after the write of %08h", what, verdicts,
                              marks, left, disarmed));
          if (verdicts == 2 && marks == 1) begin
            if (mark_line_at[0] != rule_line_at[0])
              tb_fail($sformatf("%s: trig_out[%0d] high in cycle %0d, the arming's last count was taken in %0d", what,
                                4 + mark_rule, mark_line_at[0], rule_line_at[0]));
          end else if (marks <= 1)
            void'(mark_check(what, marks));
        end else begin
          limited.enable = 1;
          limited.jam_count = 0;
          if (verdicts != 1 || left != rule_action_word(limited))
            tb_fail($sformatf("%s: %0d verdicts and ACTION %08h for an arming of 1", what, verdicts, left));
          merged += mark_check(what, 1);
        end
      end
      if (kind == 0)
        tb_note($sformatf("spent mark, ACTION sweep: %0d armings without a verdict, %0d judged on the old rule, %0d lowered from the new count, %0d marked",
                          outcome[0], outcome[1], outcome[2], outcome[3]));
      else
        tb_note($sformatf("spent mark, %s sweep: %0d armings, first verdict %0d to %0d cycles after the request%s",
                          kinds[kind], SWEEP_STEPS, lag_lo[kind], lag_hi[kind],
                          (kind == 2) ? $sformatf(", TRIG_SW pulse %0d to %0d cycles after it, %0d merged with the mark",
                                                  land_lo, land_hi, merged) : ""));
    end

    // Counters from a clean start
    limited.enable = 0;
    limited.jam_count = 0;
    arm_action(LIMIT_RULE, rule_action_word(limited));
    for (int d = 0; d < 2; d++) dirs[d].spaced_rule = -1;
    settle();
    for (int d = 0; d < 2; d++) begin
      dirs[d].cw_window = 1;
      cw_mark[d] = dirs[d].cw_sent + dirs[d].cw_unc;
    end
    reg_wr(R_STATS_CTRL, 1);
    for (int d = 0; d < 2; d++) begin
      longint during = dirs[d].cw_sent + dirs[d].cw_unc - cw_mark[d];
      dirs[d].clear_counts();
      dirs[d].cw_unc = during;
    end
    #100;
    for (int d = 0; d < 2; d++) dirs[d].cw_window = 0;
    #500;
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
    run_limit_ns = 120000.0;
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
    late_crc_pause();
  endtask

  // Receive pauses of 10 to 24 pairs that hold a corrupt-CRC block at the line's
  // end, each followed by 0 to 3 fill words and a frame that no rule matches. The
  // frame with the pause has an even payload and its CRC word last in block 1 of
  // a pair. Its EOF block is completed with fill, and the pause follows the next
  // pair, which holds that block and one fill block.
  task automatic late_pause_queue(int d);
    bit second;
    longint place;
    int sof_at, pay;
    for (int gap = 10; gap <= 24; gap++)
      for (int words = 0; words < 4; words++)
        repeat (2) begin
          dirs[d].push_fill_blocks(120);
          pay = 2 * urange(10, 29);
          place = dirs[d].next_word_place(second);
          if ((place + 3 + pay / 2) % 2 == 0) dirs[d].push_fill_blocks(1);
          sof_at = dirs[d].wq.size();
          dirs[d].push_set_frame(header_byte0(8'h01), pay);
          dirs[d].wq[sof_at].crc_gap = 1;
          dirs[d].crc_gap_made++;
          dirs[d].push_fill(2);
          dirs[d].push_word(OS_IDLE, 1, 0, gap);
          dirs[d].push_fill(words);
          dirs[d].push_set_frame(header_byte0(8'h00), urange(8, 40));
        end
    dirs[d].push_fill_blocks(60);
  endtask

  task automatic late_crc_pause();
    longint aborts0[2], allowed0[2], made0[2], done0[2], allowed, unexpected;
    for (int d = 0; d < 2; d++) dirs[d].quiet = 1;
    fork
      wait_quiet(0, 40);
      wait_quiet(1, 40);
    join
    write_rule(0, make_rule(0, 32'h0000_0001, 32'h0000_00FF, ACT_CORRUPT, 0, 1, 1));
    for (int d = 0; d < 2; d++) begin
      dirs[d].traffic = 0;
      aborts0[d] = dirs[d].aborts_tx;
      allowed0[d] = dirs[d].aborts_allowed + dirs[d].crc_gap_lost + dirs[d].crc_gap_aborts;
      made0[d] = dirs[d].crc_gap_made;
      done0[d] = dirs[d].crc_gap_inverted + dirs[d].crc_gap_lost;
      late_pause_queue(d);
    end
    while (dirs[0].queued_traffic() || dirs[1].queued_traffic()) #100;
    settle();
    for (int d = 0; d < 2; d++) begin
      allowed = dirs[d].aborts_allowed + dirs[d].crc_gap_lost + dirs[d].crc_gap_aborts - allowed0[d];
      unexpected = dirs[d].aborts_tx - aborts0[d] - allowed;
      tb_note($sformatf("direction %s: %0d receive pauses behind a corrupt-CRC block, %0d of those frames closed by EOFa, %0d other frames aborted",
                        dirs[d].name, dirs[d].crc_gap_made - made0[d], allowed, unexpected));
      if (unexpected > 0)
        tb_fail($sformatf("tx%s: %0d frames aborted by the lane after receive pauses behind a waiting corrupt-CRC block",
                          dirs[d].name, unexpected));
      if (dirs[d].crc_gap_inverted + dirs[d].crc_gap_lost - done0[d] != dirs[d].crc_gap_made - made0[d])
        tb_fail($sformatf("direction %s: %0d CRC words inverted or aborted in %0d frames with a receive pause at the EOF",
                          dirs[d].name, dirs[d].crc_gap_inverted + dirs[d].crc_gap_lost - done0[d],
                          dirs[d].crc_gap_made - made0[d]));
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

  // ACTION written ahead of the rule's masks must keep its value, since a mask
  // write opens the same clock gate as ACTION
  task automatic rule_action_first();
    bit [31:0] action = 32'h0000_B6A5;
    for (int r = 0; r < jam_rules; r += (jam_rules - 1)) begin
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), action);
      for (int i = 0; i < 6; i++) begin
        reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), 32'h3C3C_0000 + 32'h0101 * (i + 1));
        reg_wr(R_RULE_BASE + 16'(32 * r + i), 32'h0000_5A5A - i);
      end
      reg_expect(R_RULE_BASE + 16'(32 * r + 16), action, 32'h0000_F7F7);
      for (int i = 0; i < 6; i++) begin
        reg_expect(R_RULE_BASE + 16'(32 * r + 8 + i), 32'h3C3C_0000 + 32'h0101 * (i + 1));
        reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), 0);
        reg_wr(R_RULE_BASE + 16'(32 * r + i), 0);
      end
      reg_expect(R_RULE_BASE + 16'(32 * r + 16), action, 32'h0000_F7F7);
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), 0);
      if (jam_rules == 1) break;
    end
  endtask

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

    rule_action_first();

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


  // Reads with data on the write lines: a read leaves every read-write register
  // as it was and pulses no trigger line, whatever reg_wdata carries. Each
  // register is written, then read twice with the complement of the written
  // value on reg_wdata, so a read that writes shows in the second read.
  task automatic read_twice(bit [15:0] addr, bit [31:0] written, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] v;
    for (int k = 1; k <= 2; k++) begin
      reg_access(0, addr, ~written, v);
      if ((v & mask) != (expected & mask))
        tb_fail($sformatf("%s (%04h): read %0d with write data %08h gave %08h, expected %08h (mask %08h)",
                          name, addr, k, ~written, v, expected, mask));
    end
  endtask

  task automatic test_read_wdata();
    bit [31:0] v;
    bit [31:0] scratch_pats[4] = '{32'hA5A5_5A5A, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0000};
    bit [31:0] gate_pats[2] = '{32'h0000_005A, 32'h0000_0000};
    bit [31:0] rate_pats[2] = '{32'h0000_0001, 32'h0000_0002};
    int delay_pats[2] = '{341, 5};
    run_limit_ns = 100000.0;
    initial_reset(0);

    // Global registers, links down
    foreach (scratch_pats[i]) begin
      reg_wr(R_SCRATCH, scratch_pats[i]);
      read_twice(R_SCRATCH, scratch_pats[i], scratch_pats[i], 32'hFFFF_FFFF, "SCRATCH");
    end
    foreach (gate_pats[i]) begin
      reg_wr(R_GATE_CTRL, gate_pats[i]);
      read_twice(R_GATE_CTRL, gate_pats[i], gate_pats[i], 32'h0000_00FF, "GATE_CTRL");
    end
    foreach (rate_pats[i]) begin
      reg_wr(R_RATE_CTRL, rate_pats[i]);
      read_twice(R_RATE_CTRL, rate_pats[i], rate_pats[i], 32'h0000_0003, "RATE_CTRL");
    end
    reg_wr(R_RATE_CTRL, 0);
    for (int i = 0; i < 8; i++) trig_count[i] = 0;
    trig_counting = 1;
    reg_access(0, R_TRIG_SW, 32'hFFFF_FFFF, v);
    #50;
    trig_counting = 0;
    if (v != 0) tb_fail($sformatf("TRIG_SW read with write data FFFFFFFF gave %08h, not 0", v));
    for (int i = 0; i < 8; i++)
      if (trig_count[i] != 0)
        tb_fail($sformatf("TRIG_SW read with write data FFFFFFFF: trig_out[%0d] high for %0d cycles", i, trig_count[i]));

    // DELAY of each direction
    for (int d = 0; d < 2; d++)
      foreach (delay_pats[i]) begin
        set_delay(d, delay_pats[i]);
        read_twice(R_DIR_BASE[d] + 16'h1, delay_pats[i], delay_pats[i], 32'h0000_03FF,
                   $sformatf("DELAY of direction %s", dirs[d].name));
      end

    // Values, masks and ACTION of the first and the last rule
    read_jam_rules();
    for (int r = 0; r < jam_rules; r += (jam_rules - 1)) begin
      for (int i = 0; i < 6; i++) begin
        bit [31:0] value = 32'h1234_5678 ^ (32'h0101_0101 * (i + 1)) ^ r;
        bit [31:0] mask = 32'hC3A5_0F96 ^ (32'h0011_0011 * (i + 1)) ^ r;
        reg_wr(R_RULE_BASE + 16'(32 * r + i), value);
        reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), mask);
        read_twice(R_RULE_BASE + 16'(32 * r + i), value, value, 32'hFFFF_FFFF, $sformatf("rule %0d VALUE%0d", r, i));
        read_twice(R_RULE_BASE + 16'(32 * r + 8 + i), mask, mask, 32'hFFFF_FFFF, $sformatf("rule %0d MASK%0d", r, i));
      end
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), 32'h0000_B6A5);
      read_twice(R_RULE_BASE + 16'(32 * r + 16), 32'h0000_B6A5, 32'h0000_B6A5, 32'h0000_F7F7, $sformatf("rule %0d ACTION", r));
      for (int i = 0; i < 6; i++) begin
        reg_wr(R_RULE_BASE + 16'(32 * r + i), 0);
        reg_wr(R_RULE_BASE + 16'(32 * r + 8 + i), 0);
      end
      reg_wr(R_RULE_BASE + 16'(32 * r + 16), 0);
      if (jam_rules == 1) break;
    end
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

  task automatic wait_level(int d, int most, real limit);
    bit [31:0] v;
    real t0 = $realtime;
    do begin
      reg_rd(R_DIR_BASE[d] + 16'h2, v);
      if ($realtime - t0 > limit) begin
        tb_fail($sformatf("direction %s: level still %0d after %0.0f ns, not down to %0d", dirs[d].name,
                          v[13:8], limit, most));
        return;
      end
    end while (v[13:8] > most);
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
    // the pins show the first frame, from where the bench counts. Link start can
    // leave the level up to 19, and the slow side lowers it by one block in 5.9 us,
    // so the gaps start once it reads 15 or less.
    for (int d = 0; d < 2; d++) dirs[d].quiet = 0;
    while (!dirs[0].ft_started || !dirs[1].ft_started) #10;
    set_offset(-100.0);
    fork
      wait_level(0, 15, 40000.0);
      wait_level(1, 15, 40000.0);
    join
    for (int d = 0; d < 2; d++) dirs[d].gap1_frames = 20;
    fork
      level_samples(0, 6000.0);
      level_samples(1, 6000.0);
    join
    while (dirs[0].gap1_made < 20 || dirs[1].gap1_made < 20) #100;
    #1000;
    for (int d = 0; d < 2; d++) begin
      tb_note($sformatf("direction %s: %0d frames with a one-pair gap, write-side level %0d to %0d in traffic",
                        dirs[d].name, dirs[d].gap1_made, level_low[d], level_high[d]));
      // The insert threshold, the half pair and one block in the decision's lag
      if (level_high[d] > 17)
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

  // Explicit streams: a link that starts with fill, and frames that the test queues

  task automatic start_fill(int d);
    dirs[d].traffic = 0;
    dirs[d].quiet = 1;
    dirs[d].junk_allow += 2;
    dirs[d].model.unc[CNT_CODE_ERR]++;
    rx_hold[d] = 0;
  endtask

  // Header word 0 with the given byte 0
  function automatic bit [31:0] header_byte0(bit [7:0] byte0);
    return {24'($urandom), byte0};
  endfunction

  // Wait until direction d has sent what it queued and the lane has passed it
  task automatic wait_queue_sent(int d, real limit_ns);
    real t0 = $realtime;
    while ((dirs[d].queued_traffic() || dirs[d].quiet_blocks < dirs[d].delay + 20) && $realtime - t0 < limit_ns)
      #20;
    // the blocks that continue an aborted frame go out as fill, so nothing
    // at the pins clears them
    #300;
    dirs[d].drop_aborted();
    t0 = $realtime;
    while ($realtime - t0 < 3000.0) begin
      #20;
      dirs[d].purge_old(0);
      if (dirs[d].model.out_q.size() == 0) return;
    end
    dirs[d].purge_old(1);
    if (dirs[d].model.out_q.size() > 0)
      tb_fail($sformatf("tx%s: %0d expected words never sent, first %s (block %0d received at %0.3f ns)",
                        dirs[d].name, dirs[d].model.out_q.size(), word_str(dirs[d].model.out_q[0].w),
                        dirs[d].model.out_q[0].blk, dirs[d].model.out_q[0].t_rx));
    dirs[d].model.out_q.delete();
  endtask

  // Receive resets of 20 to 40 ns in mid-frame with the link up

  task automatic rx_reset_in_frame(int d, real width);
    longint uf0[2], uf1[2], aborts0[2];
    real t0;
    for (int k = 0; k < 2; k++) begin
      read_counter(k, CNT_UNDERFLOW, uf0[k]);
      aborts0[k] = dirs[k].aborts_tx;
    end

    // A frame passing in both halves of the lane, well inside it
    t0 = $realtime;
    do begin
      @(negedge rx_clk[d]);
      #0.05;
    end while (!(dirs[d].sending_frame && dirs[d].line_open && dirs[d].line_data > 20 && dirs[d].line_data < 200 &&
                 dirs[d].queued_traffic()) && $realtime - t0 < 20000.0);
    if ($realtime - t0 >= 20000.0) begin
      tb_fail($sformatf("direction %s: no frame to cut with a receive reset", dirs[d].name));
      return;
    end

    // The PHY drops the rest of the frame and sends fill until traffic starts again
    tb_note($sformatf("rx%s reset for %0.1f ns with the link up, %0d words into the frame at the pins",
                      dirs[d].name, width, dirs[d].line_data));
    dirs[d].abort_stream();
    dirs[d].quiet = 1;
    dirs[d].mark_all_truncatable();
    apply_resets(0.0, (d == 0) ? width : 0.0, (d == 1) ? width : 0.0, 0.0, 0.0);
    #300;
    dirs[d].quiet = 0;
    #700;

    for (int k = 0; k < 2; k++) begin
      read_counter(k, CNT_UNDERFLOW, uf1[k]);
      if (uf1[k] != uf0[k])
        tb_fail($sformatf("rx%s reset of %0.1f ns with the link up: direction %s underflow counter rose by %0d",
                          dirs[d].name, width, dirs[k].name, uf1[k] - uf0[k]));
    end
    if (dirs[d].aborts_tx - aborts0[d] != 1)
      tb_fail($sformatf("rx%s reset of %0.1f ns: %0d frames closed by EOFa in direction %s, only the cut one expected",
                        dirs[d].name, width, dirs[d].aborts_tx - aborts0[d], dirs[d].name));
    if (dirs[1 - d].aborts_tx != aborts0[1 - d])
      tb_fail($sformatf("rx%s reset of %0.1f ns: %0d frames aborted in direction %s", dirs[d].name, width,
                        dirs[1 - d].aborts_tx - aborts0[1 - d], dirs[1 - d].name));
  endtask

  task automatic test_rx_reset_link_up();
    real widths[8] = '{30.0, 20.0, 26.0, 40.0, 24.0, 34.0, 22.0, 37.0};
    run_limit_ns = 60000.0;
    initial_reset(0);
    read_jam_rules();
    for (int d = 0; d < 2; d++) begin
      dirs[d].pay_min = 300;
      dirs[d].pay_max = 528;
      dirs[d].p_short = 0;
      dirs[d].no_eofa = 1;
      dirs[d].gap_blocks = urange(2, 3);
    end
    set_delay(0, urange(0, 2));
    set_delay(1, urange(0, 2));
    tb_note($sformatf("D = %0d in A, %0d in B; %0d and %0d fill blocks between frames", dirs[0].delay,
                      dirs[1].delay, dirs[0].gap_blocks, dirs[1].gap_blocks));
    for (int d = 0; d < 2; d++) start_traffic(d);
    #2000;
    for (int i = 0; i < 8; i++) rx_reset_in_frame(i % 2, widths[i]);
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Lone SOF: a block [SOF, SOF] whose word-1 frame is discarded, and frames whose
  // EOF word is not an EOF. Rule 0 discards frames with header byte 0 of 2.

  task automatic queue_plain_frames(int d, int count, int fill_blocks);
    repeat (count) begin
      dirs[d].push_set_frame(header_byte0(8'h00), urange(6, 11));
      dirs[d].push_fill_blocks(fill_blocks);
    end
  endtask

  // Frames sent, aborts and underflows of direction d over one stretch
  longint stretch_frames0, stretch_aborts0, stretch_uf0;

  task automatic stretch_start(int d);
    stretch_frames0 = dirs[d].frames_tx;
    stretch_aborts0 = dirs[d].aborts_tx;
    read_counter(d, CNT_UNDERFLOW, stretch_uf0);
  endtask

  task automatic stretch_end(int d, string what, longint frames, int aborts_max, int uf_max);
    longint uf;
    read_counter(d, CNT_UNDERFLOW, uf);
    if (dirs[d].frames_tx - stretch_frames0 != frames)
      tb_fail($sformatf("tx%s, %s: %0d frames sent, %0d expected", dirs[d].name, what,
                        dirs[d].frames_tx - stretch_frames0, frames));
    if (dirs[d].aborts_tx - stretch_aborts0 > aborts_max)
      tb_fail($sformatf("tx%s, %s: %0d frames aborted by the lane", dirs[d].name, what,
                        dirs[d].aborts_tx - stretch_aborts0));
    if (uf - stretch_uf0 > uf_max)
      tb_fail($sformatf("direction %s, %s: underflow counter rose by %0d", dirs[d].name, what, uf - stretch_uf0));
  endtask

  // Frames 3 fill blocks apart, the [SOF, SOF] block, 3 fill blocks, valid low
  // for 22 pairs, 2 fill blocks, then frames again
  task automatic lone_sof_gap(int d);
    string what = "SOF,SOF block and a 22-pair receive gap";
    stretch_start(d);
    queue_plain_frames(d, 3, 3);
    dirs[d].push_word(dirs[d].pick_sof());
    dirs[d].push_set_frame(header_byte0(8'h02), 4);
    dirs[d].push_fill_blocks(3, 22);
    dirs[d].push_fill_blocks(2);
    queue_plain_frames(d, 4, 3);
    wait_queue_sent(d, 5000.0);
    // the lone SOF counts as a frame at the pins, the discarded one does not
    stretch_end(d, what, 8, 0, 0);
  endtask

  // A frame whose EOF word is no EOF, then further frames, once after a receive
  // gap. The gap leaves that frame open as the lane sees it, so the FIFO may run
  // empty and close it with EOFa.
  task automatic bad_eof(int d, word_t eof, int gap);
    string what = $sformatf("frame ended by %s and a %0d-pair receive gap", word_str(eof), gap);
    stretch_start(d);
    queue_plain_frames(d, 2, 3);
    dirs[d].push_set_frame(header_byte0(8'h00), urange(6, 11), eof, 1);
    dirs[d].push_fill_blocks(3, gap);
    dirs[d].push_fill_blocks(2);
    queue_plain_frames(d, 4, 3);
    if (gap > 0) dirs[d].uf_hi++;
    wait_queue_sent(d, 5000.0);
    stretch_end(d, what, 7, (gap > 0) ? 1 : 0, (gap > 0) ? 1 : 0);
  endtask

  // Every frame discarded, 4 to 9 fill blocks apart, the receive side 200 ppm
  // fast against tx_clk, and one [SOF, SOF] block. Fill must go on being deleted
  // after it.
  bit feed_on = 0;

  task automatic feed_discarded(int d);
    while (feed_on) begin
      if (dirs[d].wq.size() < 100) begin
        dirs[d].push_set_frame(header_byte0(8'h02), urange(6, 40));
        dirs[d].push_fill_blocks(urange(4, 9));
      end
      #20;
    end
  endtask

  task automatic read_level(int d, output int level);
    bit [31:0] v;
    reg_rd(R_DIR_BASE[d] + 16'h2, v);
    level = v[13:8];
  endtask

  task automatic lone_sof_fast(int d);
    longint del0, del1, del2, ovf, at;
    int level, level_max;
    bit second;
    real t0;
    rx_period[d] = rx_nominal / 1.0001;
    tx_period = rx_nominal / 0.9999;
    feed_on = 1;
    fork
      feed_discarded(d);
    join_none

    // Up to the delete threshold, two low ready edges at a time
    for (int i = 0; i < 8; i++) begin
      #2500;
      read_level(d, level);
      if (level >= 19) break;
      ready_low_left[d] = 2;
    end
    #3000;
    read_counter(d, CNT_FILL_DEL, del0);
    #12000;
    read_counter(d, CNT_FILL_DEL, del1);
    tb_note($sformatf("direction %s: %0d fill blocks deleted in 12 us ahead of the SOF,SOF block", dirs[d].name,
                      del1 - del0));

    // The [SOF, SOF] block, as the next frame of the feed
    while (dirs[d].wq.size() >= 100) #20;
    at = dirs[d].next_word_place(second);
    dirs[d].push_word(dirs[d].pick_sof());
    dirs[d].push_set_frame(header_byte0(8'h02), 4);
    dirs[d].push_fill_blocks(urange(4, 9));
    while (dirs[d].blk_idx < at + 20) #20;
    t0 = $realtime;
    level_max = 0;
    while ($realtime - t0 < 24000.0) begin
      read_level(d, level);
      if (level > level_max) level_max = level;
      #500;
    end
    read_counter(d, CNT_FILL_DEL, del2);
    read_counter(d, CNT_OVERFLOW, ovf);
    tb_note($sformatf("direction %s: %0d fill blocks deleted in 24 us after the SOF,SOF block, level up to %0d",
                      dirs[d].name, del2 - del1, level_max));
    if (del2 - del1 < 2)
      tb_fail($sformatf("direction %s: %0d fill blocks deleted in 24 us after the SOF,SOF block with the receive side 200 ppm fast, 2 or more expected",
                        dirs[d].name, del2 - del1));
    if (level_max > 21)
      tb_fail($sformatf("direction %s: write-side level up to %0d after the SOF,SOF block, above 21", dirs[d].name,
                        level_max));
    if (ovf != 0) tb_fail($sformatf("direction %s: overflow counter %0d", dirs[d].name, ovf));
    feed_on = 0;
    rx_period[d] = rx_nominal;
    tx_period = rx_nominal;
  endtask

  task automatic test_lone_sof();
    run_limit_ns = 150000.0;
    initial_reset(0);
    read_jam_rules();
    write_rule(0, make_rule(0, 32'h0000_0002, 32'h0000_00FF, ACT_DISCARD, 0, 1, 1));
    dirs[1].pay_max = 40;
    start_traffic(1);
    start_fill(0);
    #1000;
    repeat (3) lone_sof_gap(0);
    bad_eof(0, make_os(8'h95, 8'h75, 8'hD5), 0);
    bad_eof(0, make_os(8'h95, 8'h75, 8'hD5), 22);
    bad_eof(0, make_os(8'h8A, 8'hF5, 8'hD5), 18);
    lone_sof_fast(0);
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // A frame that starts in word 1 of the EOF block of a frame that the lane
  // aborted: 60 fill blocks, a frame with 40 payload words and its SOF in word 0,
  // valid low for 12 to 19 pairs 10 blocks into it, and a frame of 10 payload
  // words from word 1 of the first frame's EOF block

  int eof_sof_aborted = 0;

  task automatic eof_sof_trial(int d);
    int gap = urange(12, 19);
    longint aborts0 = dirs[d].aborts_tx;
    longint frames0 = dirs[d].frames_tx;
    dirs[d].push_fill_blocks(60);
    dirs[d].push_set_frame(header_byte0($urandom), 40, OS_EOFN, 1, 20, gap);
    dirs[d].push_set_frame(header_byte0($urandom), 10);
    dirs[d].push_fill_blocks(60);
    wait_queue_sent(d, 5000.0);
    tb_note($sformatf("direction %s: %0d-pair gap, %0d aborted", dirs[d].name, gap, dirs[d].aborts_tx - aborts0));
    if (dirs[d].aborts_tx != aborts0) eof_sof_aborted++;
    if (dirs[d].frames_tx - frames0 != 2)
      tb_fail($sformatf("tx%s: %0d of 2 frames sent, the frame starting in the EOF block of a frame closed by EOFa is lost",
                        dirs[d].name, dirs[d].frames_tx - frames0));
    if (dirs[d].aborts_tx - aborts0 > 1)
      tb_fail($sformatf("tx%s: %0d frames aborted, only the one with the receive gap may be", dirs[d].name,
                        dirs[d].aborts_tx - aborts0));
  endtask

  task automatic test_eof_sof_abort();
    run_limit_ns = 60000.0;
    initial_reset(0);
    read_jam_rules();
    for (int d = 0; d < 2; d++) begin
      dirs[d].uf_unknown = 1;
      start_fill(d);
    end
    #1000;
    for (int i = 0; i < 8; i++) eof_sof_trial(i % 2);
    if (eof_sof_aborted == 0) tb_fail("no trial had its first frame closed by EOFa");
    settle();
    check_stats(0);
    check_stats(1);
  endtask

  // Frames fed straight into a direction's generator queue: 1 or 2 whole fill
  // blocks, then a frame that starts in word 0

  bit feeding[2] = '{0, 0};
  int feed_pay_max = 6;
  int feed_one_block = 0;
  bit feed_avoid = 0;
  bit [7:0] feed_avoid_byte = 0;
  // In the own-verdict trials the victim's header is one that rule 1 discards,
  // and no other frame has it
  localparam bit [7:0] OWN_BYTE = 8'h02;
  bit own_trials = 0;
  bit feed_count = 0;
  longint feed_headers[2] = '{0, 0};

  function automatic void feed_frame(int d, int gap, bit one_block, int pay, bit [7:0] byte0, bit trial);
    bit [31:0] h;
    if (dirs[d].tail_odd) dirs[d].push_fill(1);
    dirs[d].push_fill(2 * gap);
    dirs[d].frames_made++;
    dirs[d].push_word(dirs[d].pick_sof(), 0, trial);
    if (!one_block) begin
      for (int i = 0; i < 6; i++) begin
        h = $urandom;
        if (i == 0) h[7:0] = byte0;
        dirs[d].push_word({1'b0, h});
      end
      repeat (pay) dirs[d].push_word({1'b0, 32'($urandom)});
      dirs[d].push_word({1'b0, 32'($urandom)});
      if (feed_count) feed_headers[d]++;
    end
    dirs[d].push_word(chance(500) ? OS_EOFT : OS_EOFN);
  endfunction

  function automatic bit [7:0] feed_byte0();
    bit [7:0] b;
    do b = 8'($urandom);
    while (feed_avoid && (b == feed_avoid_byte || (own_trials && b == OWN_BYTE)));
    return b;
  endfunction

  function automatic void feed_unit(int d);
    feed_frame(d, urange(1, 2), chance(feed_one_block), urange(0, feed_pay_max), feed_byte0(), 0);
  endfunction

  // One frame of direction held_dir placed so that the pair with its last header
  // word reaches the pins at trial_target, to within half a pair

  int held_dir = 0;
  bit trial_pending = 0;
  real trial_target = 0.0;
  longint trial_blk = -1;
  real trial_pin = 0.0;
  longint trial_frame = 0;

  // Frame that takes the trial frame's tag again, with its last header word
  // placed against the request that opens the gate

  bit victim_armed = 0;
  bit victim_pending = 0;
  real victim_target = 0.0;
  longint victim_blk = -1;
  real victim_pin = 0.0;

  // Pin time of queue word j, just after the falling edge at fall has driven its pair
  function automatic real word_pin_time(real fall, int j);
    return fall + (real'(j / 4) + 1.5) * rx_period[held_dir];
  endfunction

  function automatic void place_trial(real fall);
    real half = 0.5 * rx_period[held_dir];
    int words, gap, pay, unit;
    bit one;
    forever begin
      words = dirs[held_dir].wq.size() + (dirs[held_dir].tail_odd ? 1 : 0);
      gap = urange(1, 2);
      one = chance(feed_one_block);
      pay = urange(0, feed_pay_max);
      unit = 2 * gap + (one ? 2 : 9 + pay);
      if (word_pin_time(fall, words + 8) >= trial_target - half) begin
        feed_frame(held_dir, 1, 0, urange(0, feed_pay_max), feed_avoid_byte, 1);
        trial_blk = dirs[held_dir].blk_idx + (words + 8) / 2;
        trial_frame = dirs[held_dir].frames_made;
        trial_pending = 0;
        victim_pending = victim_armed;
        return;
      end
      if (words >= 24) return;
      if (word_pin_time(fall, words + unit + (unit % 2) + 8) <= trial_target + half)
        feed_frame(held_dir, gap, one, pay, feed_byte0(), 0);
      else
        dirs[held_dir].push_fill(2);
    end
  endfunction

  // Tags run from 0 to 11, so the victim is a multiple of 12 frames behind the
  // trial frame. Ahead of it go plain frames while there is room for the one-block
  // frames that make up the count, then those, then fill.
  function automatic void place_victim(real fall);
    real half = 0.5 * rx_period[held_dir];
    int words, gap, pay, unit, due;
    bit one;
    forever begin
      words = dirs[held_dir].wq.size() + (dirs[held_dir].tail_odd ? 1 : 0);
      due = 11 - int'((dirs[held_dir].frames_made - trial_frame) % 12);
      if (word_pin_time(fall, words + 8) >= victim_target - half) begin
        if (due == 0) begin
          feed_frame(held_dir, 1, 0, urange(0, feed_pay_max), own_trials ? OWN_BYTE : feed_byte0(), 0);
          victim_blk = dirs[held_dir].blk_idx + (words + 8) / 2;
        end
        victim_pending = 0;
        return;
      end
      if (words >= 24) return;
      gap = urange(1, 2);
      one = chance(feed_one_block);
      pay = urange(0, feed_pay_max);
      unit = 2 * gap + (one ? 2 : 9 + pay);
      if (word_pin_time(fall, words + unit + (unit % 2) + 4 * ((due + 11) % 12) + 8) <= victim_target + half)
        feed_frame(held_dir, gap, one, pay, feed_byte0(), 0);
      else if (due > 0)
        feed_frame(held_dir, 1, 1, 0, feed_byte0(), 0);
      else
        dirs[held_dir].push_fill(2);
    end
  endfunction

  task automatic feed(int d);
    real fall;
    forever begin
      @(negedge rx_clk[d]);
      fall = $realtime;
      #0.1;
      if (d == held_dir && trial_blk >= 0 && trial_pin == 0.0 && dirs[d].blk_idx > trial_blk)
        trial_pin = fall + 0.5 * rx_period[d];
      if (d == held_dir && victim_blk >= 0 && victim_pin == 0.0 && dirs[d].blk_idx > victim_blk)
        victim_pin = fall + 0.5 * rx_period[d];
      if (!feeding[d]) continue;
      if (d == held_dir && trial_pending) place_trial(fall);
      else if (d == held_dir && victim_pending) place_victim(fall);
      else while (dirs[d].wq.size() < 24) feed_unit(d);
    end
  endtask

  // Each feeder is forked with its own constant, as for the cut watchers
  task automatic feed_start(int d);
    start_traffic(d);
    dirs[d].traffic = 0;
  endtask

  // Rule word swapped under traffic. Rule 0 matches every header, and its ACTION
  // alternates between a discard in both directions and a corrupt CRC in neither,
  // so that every frame leaves either discarded whole or unchanged.

  localparam bit [31:0] SWAP_DISCARD = 32'h0000_0701;
  localparam bit [31:0] SWAP_NONE = 32'h0000_0103;
  localparam int SWAP_WRITES = 40;

  task automatic test_action_swap();
    longint hits[2], jammed[2], trig0;
    bit [31:0] word, v;
    run_limit_ns = 60000.0;
    initial_reset(0);
    read_jam_rules();
    write_rule(0, rule_from_action('0, SWAP_NONE));
    feed_pay_max = 6;
    feed_one_block = 0;
    feed_avoid = 0;
    for (int d = 0; d < 2; d++) begin
      dirs[d].either_discard = 1;
      feed_start(d);
    end
    fork
      feed(0);
      feed(1);
    join_none
    #400;
    feeding = '{1, 1};
    #1000;
    trig0 = trig_count[0];
    trig_counting = 1;

    for (int i = 0; i < SWAP_WRITES; i++) begin
      word = (i % 2) ? SWAP_NONE : SWAP_DISCARD;
      reg_wr(R_RULE_BASE + 16'h10, word);
      hw_rule[0] = rule_from_action(hw_rule[0], word);
      #(urange(30, 150));
    end

    // The last word names no direction, as the model's does, so the frames
    // after it pass and place every discarded one before them
    #1500;
    feeding = '{0, 0};
    settle();
    trig_counting = 0;

    for (int d = 0; d < 2; d++) begin
      reg_rd(R_HITS_BASE[d], v);
      hits[d] = v;
      read_counter(d, CNT_JAMMED, jammed[d]);
      tb_note($sformatf("action swap: direction %s, %0d frames sent, %0d discarded, rule 0 hit %0d times, %0d jammed",
                        dirs[d].name, dirs[d].frames_tx, dirs[d].either_dropped, hits[d], jammed[d]));
      if (dirs[d].crc_unasked > 0)
        tb_fail($sformatf("action swap: %0d frames of direction %s left with their CRC word inverted, though neither rule word asks for a CRC corruption in that direction (%08h discards, %08h names no direction)",
                          dirs[d].crc_unasked, dirs[d].name, SWAP_DISCARD, SWAP_NONE));
      if (hits[d] != dirs[d].either_dropped || jammed[d] != dirs[d].either_dropped)
        tb_fail($sformatf("action swap: direction %s rule 0 hit %0d times and %0d frames were jammed, but %0d were discarded, and every hit of either word is a discard",
                          dirs[d].name, hits[d], jammed[d], dirs[d].either_dropped));
      if (dirs[d].either_dropped == 0 || dirs[d].frames_tx == 0)
        tb_fail($sformatf("action swap: direction %s had %0d frames discarded and %0d sent, not both words at work",
                          dirs[d].name, dirs[d].either_dropped, dirs[d].frames_tx));
      dirs[d].model.cnt[CNT_JAMMED] += dirs[d].either_dropped;
      dirs[d].model.hits[0] += dirs[d].either_dropped;
    end
    if (trig_count[0] - trig0 != hits[0] + hits[1])
      tb_fail($sformatf("action swap: trig_out[0] high for %0d cycles, %0d verdicts", trig_count[0] - trig0,
                        hits[0] + hits[1]));
    check_stats(0);
    check_stats(1);
  endtask

  // Held verdict. Direction A carries dense short frames that no rule matches, and
  // rule 0 invalidates the frames of each trial. The matcher's gate is forced shut
  // at a time swept around the trial frame's compare, then opened again. A
  // verdict held by the shut gate comes after it opens, when the trial frame has
  // passed as late, and must go to no other frame. In the victim trials the last
  // frame to take the trial's tag before the gate opens is placed against the
  // opening request, so that its lookup falls around the held verdict's arrival.
  // The victim trials then run again in direction B, whose rewrite stage is its
  // own, with rule 0 moved there. They keep the offsets found in direction A,
  // since both receive clocks run at the nominal rate in this test.

  localparam int HELD_TRIALS = 80;
  localparam int HELD_COARSE = 16;
  localparam int HELD_VICTIMS[2] = '{40, 30};
  localparam int HELD_ALL = HELD_TRIALS + HELD_VICTIMS[0] + HELD_VICTIMS[1];
  localparam real HELD_LEAD_NS = 120.0;

  int held_kind[HELD_ALL];
  real held_offset[HELD_ALL];
  real victim_offset[HELD_ALL];
  longint held_hits = 0;
  // Own-verdict trials: whether the victim's own verdict came, and its lag
  // behind the held verdict in core cycles
  bit own_came[HELD_ALL];
  longint own_lag[HELD_ALL];

  // Kind 0: no verdict, 1: verdict before the gate shut, 2: verdict after it opened
  task automatic held_trial(int n, real offset, bit victim = 0, real victim_lead = 0.0);
    string kinds[3] = '{"no verdict", "a verdict before the gate shut", "a verdict held until the gate opened"};
    real t_request, t_open;
    longint alt0, open_cycle, invalidated, dropped0, dropped;
    bit [31:0] v;
    int pulses;
    alt0 = dirs[held_dir].alt_used;
    dropped0 = dirs[held_dir].either_dropped;
    mark_window(1);
    feed_count = 1;

    // The request goes out at the cfg falling edge t_request
    @(negedge cfg_clk);
    t_request = $realtime + HELD_LEAD_NS;
    trial_target = t_request + offset;
    trial_blk = -1;
    trial_pin = 0.0;
    victim_armed = victim;
    if (victim) begin
      t_open = t_request + 20.0 * real'(urange(12, 18));
      victim_target = t_open + victim_lead;
      victim_blk = -1;
      victim_pin = 0.0;
    end
    trial_pending = 1;
    wait_until(t_request - 15.0);
    reg_wr(R_GATE_CTRL, 32'h20);
    if (victim) wait_until(t_open - 15.0);
    else wait_until(t_request + real'(urange(300, 600)));
    reg_wr(R_GATE_CTRL, 32'h0);
    open_cycle = port_req_cycle;
    victim_armed = 0;
    #300;
    feed_count = 0;
    reg_rd(R_HITS_BASE[held_dir], v);
    mark_window(0);

    held_offset[n] = trial_pin - t_request;
    if (victim) begin
      if (victim_blk < 0) tb_fail($sformatf("held verdict, trial %0d: no room to place the frame that takes the trial's tag again", n));
      victim_offset[n] = victim_pin - t_open;
    end
    pulses = rule_line_at.size();
    if (pulses == 0) held_kind[n] = 0;
    else held_kind[n] = (rule_line_at[0] < open_cycle) ? 1 : 2;
    invalidated = dirs[held_dir].alt_used - alt0;
    if (v - held_hits != pulses)
      tb_fail($sformatf("held verdict, trial %0d: direction %s rule 0's hit counter rose by %0d for %0d pulses on trig_out[0], with the statistics gate open",
                        n, dirs[held_dir].name, v - held_hits, pulses));
    if (held_kind[n] == 1 && invalidated != 1)
      tb_fail($sformatf("held verdict, trial %0d: the trial frame of direction %s had %s and left unchanged", n,
                        dirs[held_dir].name, kinds[held_kind[n]]));
    if (held_kind[n] != 1 && invalidated != 0)
      tb_fail($sformatf("held verdict, trial %0d: the trial frame of direction %s had %s and left with EOFni", n,
                        dirs[held_dir].name, kinds[held_kind[n]]));
    held_hits = v;

    // The victim's own verdict, shown by its pulse on trig_out[1], discards it,
    // whatever came ahead of it; without that pulse it passes unchanged
    if (own_trials && victim) begin
      dropped = dirs[held_dir].either_dropped - dropped0;
      own_came[n] = own_line_at.size() > 0;
      own_lag[n] = (own_came[n] && pulses > 0) ? own_line_at[0] - rule_line_at[0] : 0;
      if (own_line_at.size() > 1)
        tb_fail($sformatf("held own verdict, trial %0d: %0d pulses on trig_out[1] for the one victim frame of direction %s",
                          n, own_line_at.size(), dirs[held_dir].name));
      if (own_came[n] && dropped != 1)
        tb_fail($sformatf("held own verdict, trial %0d: the victim frame of direction %s had its own verdict (trig_out[1] at core cycle %0d, the trial frame's held verdict %s) and was not discarded",
                          n, dirs[held_dir].name, own_line_at[0],
                          (pulses > 0) ? $sformatf("at %0d", rule_line_at[0]) : "not seen"));
      if (!own_came[n] && dropped != 0)
        tb_fail($sformatf("held own verdict, trial %0d: %0d frames of direction %s left discarded whole, though the victim's verdict did not come",
                          n, dropped, dirs[held_dir].name));
    end
  endtask

  // After the coarse steps, offsets are drawn across the held trials seen so far
  // and a step beyond them, or else between the last verdict before the shut
  // and the first frame without one
  function automatic real held_next_offset(int n);
    real low = -1.0e9, high = 1.0e9, held_low = 1.0e9, held_high = -1.0e9;
    for (int i = 0; i < n; i++) begin
      if (held_kind[i] == 1 && held_offset[i] > low) low = held_offset[i];
      if (held_kind[i] == 2 && held_offset[i] < held_low) held_low = held_offset[i];
      if (held_kind[i] == 2 && held_offset[i] > held_high) held_high = held_offset[i];
    end
    for (int i = 0; i < n; i++)
      if (held_kind[i] == 0 && held_offset[i] > low && held_offset[i] < high) high = held_offset[i];
    if (held_high >= held_low) begin
      low = held_low - 1.2;
      high = held_high + 1.2;
    end
    if (low < -1.0e8 || high > 1.0e8) return -70.0 + 0.16 * real'($urandom % 1001);
    return low + (high - low) * real'($urandom % 1001) / 1000.0;
  endfunction

  task automatic test_held_verdict();
    real held_low = 1.0e9, held_high = -1.0e9;
    real victim_low[2] = '{1.0e9, 1.0e9}, victim_high[2] = '{-1.0e9, -1.0e9};
    int victim_held[2] = '{0, 0};
    int count[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
    int n = 0;
    longint jammed;
    bit [31:0] v;
    run_limit_ns = 260000.0;
    initial_reset(0);
    read_jam_rules();
    write_rule(0, make_rule(0, 32'h01, 32'hFF, ACT_INVALIDATE, 0, 1, 0));
    feed_pay_max = 4;
    feed_one_block = 700;
    feed_avoid = 1;
    feed_avoid_byte = 8'h01;
    feed_start(0);
    feed_start(1);
    fork
      feed(0);
    join_none
    #400;
    feeding[0] = 1;
    #1000;

    for (; n < HELD_TRIALS; n++) begin
      held_trial(n, (n < HELD_COARSE) ? -70.0 + 8.0 * n : held_next_offset(n));
      count[0][held_kind[n]]++;
      if (held_kind[n] == 2 && held_offset[n] < held_low) held_low = held_offset[n];
      if (held_kind[n] == 2 && held_offset[n] > held_high) held_high = held_offset[n];
    end

    // Victim trials, with the trial header shut in and the victim's last header
    // pair swept over the same offsets against the opening request
    for (int d = 0; d < 2; d++) begin
      if (d == 1) begin
        feeding[0] = 0;
        #1000;
        write_rule(0, make_rule(0, 32'h01, 32'hFF, ACT_INVALIDATE, 0, 0, 1));
        held_dir = 1;
        reg_rd(R_HITS_BASE[1], v);
        held_hits = v;

        // Direction B's feeder starts only now, because a feeder wakes on every
        // receive edge and costs run time even while it has nothing to send
        fork
          feed(1);
        join_none
        feeding[1] = 1;
        #1000;
      end
      for (int k = 0; k < HELD_VICTIMS[d]; k++, n++) begin
        held_trial(n, held_low + (held_high - held_low) * real'($urandom % 1001) / 1000.0, 1,
                   held_low - 1.2 + (held_high - held_low + 2.4) * real'($urandom % 1001) / 1000.0);
        count[d][held_kind[n]]++;
        victim_held[d] += (held_kind[n] == 2);
        if (victim_offset[n] < victim_low[d]) victim_low[d] = victim_offset[n];
        if (victim_offset[n] > victim_high[d]) victim_high[d] = victim_offset[n];
      end
    end
    feeding[1] = 0;
    settle();

    tb_note($sformatf("held verdict: direction A, %0d trials without a verdict, %0d with a verdict before the gate shut, %0d held until it opened (trial header's last pair %0.1f to %0.1f ns after the GATE_CTRL request)",
                      count[0][0], count[0][1], count[0][2], held_low, held_high));
    if (count[0][2] == 0) tb_fail("held verdict: no trial had its verdict held by the shut gate");
    for (int d = 0; d < 2; d++) begin
      tb_note($sformatf("held verdict: %0d of %0d victim trials of direction %s held their verdict, the victim's last header pair %0.1f to %0.1f ns after the request that opens the gate",
                        victim_held[d], HELD_VICTIMS[d], dirs[d].name, victim_low[d], victim_high[d]));
      if (victim_held[d] == 0)
        tb_fail($sformatf("held verdict: no victim trial of direction %s had its verdict held by the shut gate", dirs[d].name));
      if (dirs[d].eofni_unasked > 0)
        tb_fail($sformatf("held verdict: %0d frames of direction %s that no rule matches left with their EOF made EOFni, so a held verdict went to a frame other than its own",
                          dirs[d].eofni_unasked, dirs[d].name));
      read_counter(d, CNT_JAMMED, jammed);
      if (jammed != count[d][1])
        tb_fail($sformatf("held verdict: %0d frames of direction %s counted jammed, %0d trial frames had their verdict in time",
                          jammed, dirs[d].name, count[d][1]));

      // Headers lost or held at the shut gate leave their frames late
      dirs[d].model.unc[CNT_LATE] += feed_headers[d];
    end
    check_stats(0);
    check_stats(1);
  endtask

  // Own verdict behind a held one. As in the victim trials of the held verdict
  // test, the trial frame's header is held by the shut gate and the last frame
  // to take its tag again, the victim, is placed against the request that opens
  // the gate. Here the victim's header is one that rule 1 discards, in the same
  // direction, so that in some trials the victim's header is held behind the
  // trial frame's verdict. That verdict comes first and goes to no frame; the
  // victim's own verdict, when it comes, discards the victim. The model keeps
  // every victim and takes one that leaves discarded whole as one whose own
  // verdict came. The trials run in both directions, whose rewrite stages are
  // their own, with both rules moved to direction B for the second half.

  localparam int OWN_SEARCH = 40;
  localparam int OWN_VICTIMS[2] = '{40, 30};

  task automatic own_rules(int d);
    write_rule(0, make_rule(0, 32'h01, 32'hFF, ACT_INVALIDATE, 0, d == 0, d == 1));
    write_rule(1, make_rule(0, 32'(OWN_BYTE), 32'hFF, ACT_DISCARD, 0, d == 0, d == 1));
    for (int m = 0; m < 2; m++) dirs[m].model.rules[1].enable = 0;
  endtask

  task automatic test_held_own_verdict();
    real held_low = 1.0e9, held_high = -1.0e9;
    int came[2] = '{0, 0}, behind[2] = '{0, 0}, discarded[2] = '{0, 0};
    longint lag_lo[2] = '{1000, 1000}, lag_hi[2] = '{-1000, -1000};
    int count[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
    int n = 0;
    longint jammed;
    bit [31:0] v;
    run_limit_ns = 200000.0;
    initial_reset(0);
    read_jam_rules();
    own_trials = 1;
    own_rules(0);
    feed_pay_max = 4;
    feed_one_block = 700;
    feed_avoid = 1;
    feed_avoid_byte = 8'h01;
    dirs[0].either_discard = 1;
    dirs[1].either_discard = 1;
    feed_start(0);
    feed_start(1);
    fork
      feed(0);
    join_none
    #400;
    feeding[0] = 1;
    #1000;

    // The offsets at which the shut gate holds the trial header, found anew
    for (; n < OWN_SEARCH; n++) begin
      held_trial(n, (n < HELD_COARSE) ? -70.0 + 8.0 * n : held_next_offset(n));
      count[0][held_kind[n]]++;
      if (held_kind[n] == 2 && held_offset[n] < held_low) held_low = held_offset[n];
      if (held_kind[n] == 2 && held_offset[n] > held_high) held_high = held_offset[n];
    end
    if (held_high < held_low) tb_fail("held own verdict: no trial had its verdict held by the shut gate");

    for (int d = 0; d < 2; d++) begin
      if (d == 1) begin
        feeding[0] = 0;
        #1000;
        own_rules(1);
        held_dir = 1;
        reg_rd(R_HITS_BASE[1], v);
        held_hits = v;
        fork
          feed(1);
        join_none
        feeding[1] = 1;
        #1000;
      end
      for (int k = 0; k < OWN_VICTIMS[d]; k++, n++) begin
        held_trial(n, held_low + (held_high - held_low) * real'($urandom % 1001) / 1000.0, 1,
                   held_low - 1.2 + (held_high - held_low + 2.4) * real'($urandom % 1001) / 1000.0);
        count[d][held_kind[n]]++;
        if (own_came[n]) came[d]++;
        if (own_came[n] && held_kind[n] == 2) begin
          behind[d]++;
          if (own_lag[n] < lag_lo[d]) lag_lo[d] = own_lag[n];
          if (own_lag[n] > lag_hi[d]) lag_hi[d] = own_lag[n];
        end
      end
    end
    feeding[1] = 0;
    settle();

    for (int d = 0; d < 2; d++) begin
      discarded[d] = int'(dirs[d].either_dropped);
      tb_note($sformatf("held own verdict: direction %s, %0d victim trials, %0d victims had their own verdict, %0d of them after the trial frame's held verdict (%0d to %0d core cycles behind it), %0d victims discarded",
                        dirs[d].name, OWN_VICTIMS[d], came[d], behind[d], lag_lo[d], lag_hi[d], discarded[d]));
      if (behind[d] == 0)
        tb_fail($sformatf("held own verdict: no victim of direction %s had its own verdict right behind a held one", dirs[d].name));
      if (discarded[d] != came[d])
        tb_fail($sformatf("held own verdict: %0d victims of direction %s had their own verdict, %0d frames left discarded whole",
                          came[d], dirs[d].name, discarded[d]));
      if (dirs[d].eofni_unasked > 0)
        tb_fail($sformatf("held own verdict: %0d frames of direction %s that no rule matches left with their EOF made EOFni",
                          dirs[d].eofni_unasked, dirs[d].name));
      read_counter(d, CNT_JAMMED, jammed);
      if (jammed != count[d][1] + discarded[d])
        tb_fail($sformatf("held own verdict: %0d frames of direction %s counted jammed, %0d trial frames had their verdict in time and %0d victims were discarded",
                          jammed, dirs[d].name, count[d][1], discarded[d]));
      dirs[d].model.cnt[CNT_JAMMED] += discarded[d];
      dirs[d].model.hits[1] += discarded[d];
      dirs[d].model.unc[CNT_LATE] += feed_headers[d];
    end
    check_stats(0);
    check_stats(1);
  endtask

  function automatic bit known_test(string name);
    case (name)
      "workload", "capacity", "latency", "delays", "jam", "linkloss", "late", "rate", "resets", "idle", "regs",
      "fifo", "rx_reset_link_up", "lone_sof", "eof_sof_abort", "action_swap", "held_verdict",
      "held_own_verdict", "read_wdata": return 1;
      default: return 0;
    endcase
  endfunction

  // The bench's own state as at time 0
  task automatic fresh_bench();
    // clocks and stimulus
    rx_period = '{rx_nominal, rx_nominal};
    tx_period = rx_nominal;
    cfg_period = 20.0;
    rx_run = '{1, 1};
    rx_hold = '{1, 1};
    rx_gap_at = '{0.0, 0.0};
    rx_valid = '{0, 0};
    rx_cw = '{0, 0};
    trig_in = 0;

    // transmit side
    tx_cap_newest = '{0, 0};
    tx_launch = 0.0;
    tx_checks = 0;
    tx_in_reset = 0;
    tx_reset_edges = 0;
    tx_checks_from = 0.0;
    ready_rate = '{0, 0};
    ready_since = '{0, 0};
    ready_low_left = '{0, 0};
    ready_low_edges = '{0, 0};
    ready_low_at = '{-1000, -1000};
    ready_last_start = '{-1000, -1000};
    tx_edges = 0;
    level_low = '{99, 99};
    level_high = '{0, 0};

    // triggers and rule lines
    trig_count = '{default: 0};
    trig_counting = 0;
    mark_watch = 0;
    mark_rule = 0;
    witness_line = 5;
    core_cycles = 0;
    rule_line_at.delete();
    mark_line_at.delete();
    witness_at.delete();

    // register port and rules
    port_lock = new(1);
    jam_rules = 4;
    hw_rule = '{default: '0};

    // test globals
    cut_dir = -1;
    resetting = 0;
    stretch_frames0 = 0;
    stretch_aborts0 = 0;
    stretch_uf0 = 0;
    feed_on = 0;
    eof_sof_aborted = 0;
    feeding = '{0, 0};
    feed_pay_max = 6;
    feed_one_block = 0;
    feed_avoid = 0;
    feed_avoid_byte = 0;
    feed_count = 0;
    feed_headers = '{0, 0};
    held_dir = 0;
    trial_pending = 0;
    trial_target = 0.0;
    trial_blk = -1;
    trial_pin = 0.0;
    held_hits = 0;
    own_trials = 0;
    run_limit_ns = 200000.0;
    test_closed = 0;

    dirs[0] = new(0);
    dirs[1] = new(1);
  endtask

  // Between two tests: stimulus off, every reset port asserted with the clocks
  // running, then the clocks and the register port stopped with every line low
  task automatic stop_test();
    rx_hold = '{1, 1};
    rx_run = '{1, 1};
    ready_rate = '{0, 0};
    ready_low_left = '{0, 0};
    tx_checks = 0;
    trig_counting = 0;
    mark_watch = 0;
    core_rst_n = 0;
    tx_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = '{0, 0};
    #200;
  endtask

  task automatic clear_lines();
    core_clk = 0;
    tx_clk = 0;
    cfg_clk = 0;
    rx_clk = '{0, 0};
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    #10;
  endtask

  // +test takes one name or several separated by commas, run in turn in one
  // simulation. Each test starts from the bench's time-0 state with the stream
  // restarted from +seed, so it sees what it sees when run alone. A list run
  // without +seed draws its seed once from +verilator+seed.
  initial begin : main
    int seed;
    bit seeded;
    string list;
    real p;
    int from;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    seeded = $value$plusargs("seed=%d", seed);
    if (!seeded && tests.size() > 1) begin
      seed = int'($urandom);
      seeded = 1;
    end
    if ($value$plusargs("period_ns=%f", p) && p > 0.0) core_period = p;
    foreach (tests[i])
      if (!known_test(tests[i])) begin
        test_name = tests[i];
        tb_fail($sformatf("unknown test %s", tests[i]));
        finish_run();
      end

    for (int i = 0; i < tests.size() && !run_done; i++) begin
      test_name = tests[i];
      test_start = $realtime;
      test_fail_base = fail_count;
      if (seeded) void'($urandom(seed));
      fresh_bench();
      tb_note($sformatf("test %s, core period %0.3f ns", test_name, core_period));
      fork
        run_core_clock();
        run_tx_clock();
        run_cfg_clock();
        run_rx_clock(0);
        run_rx_clock(1);
        run_register_port();
      join_none

      // The reset ports fall just after the start, ahead of every clock edge, so
      // each reset synchronizer is asserted at power-up. A port low from time 0
      // gives the simulator no edge.
      #0.1;
      core_rst_n = 0;
      tx_rst_n = 0;
      cfg_rst_n = 0;
      rx_rst_n = '{0, 0};

      test_now = test_name;
      test_running = 1;
      ->test_go;
      wait (!test_running);
      close_test();

      if (i < tests.size() - 1) begin
        stop_test();
        disable fork;
        clear_lines();
      end
    end
    finish_run();
  end

  // One process for each test, which runs it when main names it. Processes that
  // the test leaves behind end with it.

  initial forever begin
    @(test_go);
    if (test_now == "workload") begin
      test_workload();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "capacity") begin
      test_capacity();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "latency") begin
      test_latency();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "delays") begin
      test_delays();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "jam") begin
      test_jam();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "linkloss") begin
      test_linkloss();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "late") begin
      test_late();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "rate") begin
      test_rate();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "resets") begin
      test_resets();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "idle") begin
      test_idle();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "regs") begin
      test_regs();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "fifo") begin
      test_fifo();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "rx_reset_link_up") begin
      test_rx_reset_link_up();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "lone_sof") begin
      test_lone_sof();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "eof_sof_abort") begin
      test_eof_sof_abort();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "action_swap") begin
      test_action_swap();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "held_verdict") begin
      test_held_verdict();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "held_own_verdict") begin
      test_held_own_verdict();
      disable fork;
      test_running = 0;
    end
  end

  initial forever begin
    @(test_go);
    if (test_now == "read_wdata") begin
      test_read_wdata();
      disable fork;
      test_running = 0;
    end
  end

endmodule
