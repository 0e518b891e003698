// Register group load rates in the workload run, bound into the lane testbench

// Counts the edges of a group's clock inside the window, and the words of the group that changed at each
module fcj_load_count #(
  parameter string NAME = "",
  parameter int WORDS = 1,
  parameter int WIDTH = 1
) (
  input logic                         clk,
  input logic [WORDS-1:0][WIDTH-1:0]  value
);

  real                        from_ns;
  real                        to_ns;
  longint                     edges;
  longint                     loads;
  logic [WORDS-1:0][WIDTH-1:0] last;

  initial begin
    edges = 0;
    loads = 0;
    if (!$value$plusargs("load_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("load_to_ns=%f", to_ns)) to_ns = 1.0e12;
  end

  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      for (int w = 0; w < WORDS; w++) begin
        if (value[w] !== last[w]) loads++;
      end
    end
    last <= value;
  end

  final begin
    $display("LOAD %s words %0d width %0d edges %0d loads %0d", NAME, WORDS, WIDTH, edges, loads);
  end

endmodule

// Edges of a clock gate's input and output inside the window
module fcj_gate_count (
  input logic clk,
  input logic gated_clk
);

  real    from_ns;
  real    to_ns;
  longint edges;
  longint gated_edges;

  initial begin
    edges = 0;
    gated_edges = 0;
    if (!$value$plusargs("load_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("load_to_ns=%f", to_ns)) to_ns = 1.0e12;
  end

  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) edges++;
  end

  always @(posedge gated_clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) gated_edges++;
  end

  final begin
    $display("GATE %m edges %0d gated %0d window_ns %0.1f", edges, gated_edges, to_ns - from_ns);
  end

endmodule

// One direction's groups; D names the instance
module fcj_load_dir #(
  parameter string D = ""
) (
  input logic         core_clk,
  input logic         rx_clk,
  input logic         tx_clk,
  input logic [138:0] tx_memory [16],
  input logic [67:0]  tx_half,
  input logic [131:0] tx_plain,
  input logic [131:0] tx_pins,
  input logic [57:0]  tx_scrambler,
  input logic [132:0] rx_memory [8],
  input logic [131:0] rx_pins,
  input logic [65:0]  rx_out,
  input logic [65:0]  line_words [1:12],
  input logic [191:0] header,
  input logic [65:0]  act_words,
  input logic [65:0]  comp_words,
  input logic [65:0]  rdy_words,
  input logic [65:0]  last_fill,
  input logic [65:0]  rewrite_out,
  input logic [3:0]   verdict_count [12],
  input logic [2:0]   verdict_action [12],
  input logic [203:0] sram_wdata,
  input logic [203:0] capture,
  input logic [67:0]  pack0,
  input logic [67:0]  pack1,
  input logic [67:0]  buffer_out,
  input logic [67:0]  decoder_out,
  input logic [63:0]  payload,
  input logic [65:0]  descrambler_out,
  input logic [57:0]  history
);

  logic [15:0][138:0] tx_memory_packed;
  logic [7:0][132:0]  rx_memory_packed;
  logic [11:0][65:0]  line_packed;
  logic [11:0][6:0]   verdict_packed;

  for (genvar i = 0; i < 16; i++) begin : g_tx
    assign tx_memory_packed[i] = tx_memory[i];
  end
  for (genvar i = 0; i < 8; i++) begin : g_rx
    assign rx_memory_packed[i] = rx_memory[i];
  end
  for (genvar i = 0; i < 12; i++) begin : g_line
    assign line_packed[i] = line_words[i + 1];
    assign verdict_packed[i] = {verdict_count[i], verdict_action[i]};
  end

  fcj_load_count #(.NAME({D, ".u_tx_fifo.memory"}), .WORDS(16), .WIDTH(139)) u_tx_memory (core_clk, tx_memory_packed);
  fcj_load_count #(.NAME({D, ".u_tx_fifo.half_q"}), .WIDTH(68)) u_tx_half (core_clk, tx_half);
  fcj_load_count #(.NAME({D, ".u_tx_fifo.plain_q"}), .WIDTH(132)) u_tx_plain (tx_clk, tx_plain);
  fcj_load_count #(.NAME({D, ".u_tx_fifo.tx_data"}), .WIDTH(132)) u_tx_pins (tx_clk, tx_pins);
  fcj_load_count #(.NAME({D, ".u_tx_fifo.scrambler_q"}), .WIDTH(58)) u_tx_scrambler (tx_clk, tx_scrambler);
  fcj_load_count #(.NAME({D, ".u_rx_eb.memory"}), .WORDS(8), .WIDTH(133)) u_rx_memory (rx_clk, rx_memory_packed);
  fcj_load_count #(.NAME({D, ".u_rx_eb.pin_data_q"}), .WIDTH(132)) u_rx_pins (rx_clk, rx_pins);
  fcj_load_count #(.NAME({D, ".u_rx_eb.out_block"}), .WIDTH(66)) u_rx_out (core_clk, rx_out);
  fcj_load_count #(.NAME({D, ".u_rewrite.line_words_q"}), .WORDS(12), .WIDTH(66)) u_line (core_clk, line_packed);
  fcj_load_count #(.NAME({D, ".u_rewrite.hdr_data"}), .WIDTH(192)) u_header (core_clk, header);
  fcj_load_count #(.NAME({D, ".u_rewrite.act_words_q"}), .WIDTH(66)) u_act (core_clk, act_words);
  fcj_load_count #(.NAME({D, ".u_rewrite.comp_words_q"}), .WIDTH(66)) u_comp (core_clk, comp_words);
  fcj_load_count #(.NAME({D, ".u_rewrite.rdy_words_q"}), .WIDTH(66)) u_rdy (core_clk, rdy_words);
  fcj_load_count #(.NAME({D, ".u_rewrite.last_fill_q"}), .WIDTH(66)) u_fill (core_clk, last_fill);
  fcj_load_count #(.NAME({D, ".u_rewrite.out_block"}), .WIDTH(66)) u_rewrite_out (core_clk, rewrite_out);
  fcj_load_count #(.NAME({D, ".u_rewrite.verdict_table"}), .WORDS(12), .WIDTH(7)) u_verdicts (core_clk, verdict_packed);
  fcj_load_count #(.NAME({D, ".u_delay_buf.sram_wdata_q"}), .WIDTH(204)) u_wdata (core_clk, sram_wdata);
  fcj_load_count #(.NAME({D, ".u_delay_buf.capture_q"}), .WIDTH(204)) u_capture (core_clk, capture);
  fcj_load_count #(.NAME({D, ".u_delay_buf.pack0_q"}), .WIDTH(68)) u_pack0 (core_clk, pack0);
  fcj_load_count #(.NAME({D, ".u_delay_buf.pack1_q"}), .WIDTH(68)) u_pack1 (core_clk, pack1);
  fcj_load_count #(.NAME({D, ".u_delay_buf.out_words"}), .WIDTH(68)) u_buffer_out (core_clk, buffer_out);
  fcj_load_count #(.NAME({D, ".u_decoder.out_words"}), .WIDTH(68)) u_decoder_out (core_clk, decoder_out);
  fcj_load_count #(.NAME({D, ".u_decoder.payload_q"}), .WIDTH(64)) u_payload (core_clk, payload);
  fcj_load_count #(.NAME({D, ".u_descrambler.out_block"}), .WIDTH(66)) u_descrambler_out (core_clk, descrambler_out);
  fcj_load_count #(.NAME({D, ".u_descrambler.history_q"}), .WIDTH(58)) u_history (core_clk, history);

endmodule

// Shared units and both directions
module fcj_load_rates;

  // Port clocks
  fcj_gate_count u_core_clk (fcj_lane_tb.dut.core_clk, fcj_lane_tb.dut.core_clk);
  fcj_gate_count u_rxa_clk (fcj_lane_tb.dut.rxa_clk, fcj_lane_tb.dut.rxa_clk);
  fcj_gate_count u_rxb_clk (fcj_lane_tb.dut.rxb_clk, fcj_lane_tb.dut.rxb_clk);
  fcj_gate_count u_tx_clk (fcj_lane_tb.dut.tx_clk, fcj_lane_tb.dut.tx_clk);
  fcj_gate_count u_cfg_clk (fcj_lane_tb.dut.cfg_clk, fcj_lane_tb.dut.cfg_clk);

  fcj_load_dir #(.D("u_dir_a")) u_dir_a (
    fcj_lane_tb.dut.u_dir_a.core_clk, fcj_lane_tb.dut.rxa_clk, fcj_lane_tb.dut.tx_clk,
    fcj_lane_tb.dut.u_dir_a.u_tx_fifo.memory, fcj_lane_tb.dut.u_dir_a.u_tx_fifo.half_q,
    fcj_lane_tb.dut.u_dir_a.u_tx_fifo.plain_q, fcj_lane_tb.dut.u_dir_a.u_tx_fifo.tx_data,
    fcj_lane_tb.dut.u_dir_a.u_tx_fifo.scrambler_q, fcj_lane_tb.dut.u_dir_a.u_rx_eb.memory,
    fcj_lane_tb.dut.u_dir_a.u_rx_eb.pin_data_q, fcj_lane_tb.dut.u_dir_a.u_rx_eb.out_block,
    fcj_lane_tb.dut.u_dir_a.u_rewrite.line_words_q, fcj_lane_tb.dut.u_dir_a.u_rewrite.hdr_data,
    fcj_lane_tb.dut.u_dir_a.u_rewrite.act_words_q, fcj_lane_tb.dut.u_dir_a.u_rewrite.comp_words_q,
    fcj_lane_tb.dut.u_dir_a.u_rewrite.rdy_words_q, fcj_lane_tb.dut.u_dir_a.u_rewrite.last_fill_q,
    fcj_lane_tb.dut.u_dir_a.u_rewrite.out_block, fcj_lane_tb.dut.u_dir_a.u_rewrite.count_q,
    fcj_lane_tb.dut.u_dir_a.u_rewrite.action_q, fcj_lane_tb.dut.u_dir_a.u_delay_buf.sram_wdata,
    {fcj_lane_tb.dut.u_dir_a.u_delay_buf.g_capture[2].capture_q, fcj_lane_tb.dut.u_dir_a.u_delay_buf.g_capture[1].capture_q, fcj_lane_tb.dut.u_dir_a.u_delay_buf.g_capture[0].capture_q}, fcj_lane_tb.dut.u_dir_a.u_delay_buf.pack0_q,
    fcj_lane_tb.dut.u_dir_a.u_delay_buf.pack1_q, fcj_lane_tb.dut.u_dir_a.u_delay_buf.out_words,
    fcj_lane_tb.dut.u_dir_a.u_decoder.out_words, fcj_lane_tb.dut.u_dir_a.u_decoder.payload_q,
    fcj_lane_tb.dut.u_dir_a.u_descrambler.out_block, fcj_lane_tb.dut.u_dir_a.u_descrambler.history_q
  );

  fcj_load_dir #(.D("u_dir_b")) u_dir_b (
    fcj_lane_tb.dut.u_dir_b.core_clk, fcj_lane_tb.dut.rxb_clk, fcj_lane_tb.dut.tx_clk,
    fcj_lane_tb.dut.u_dir_b.u_tx_fifo.memory, fcj_lane_tb.dut.u_dir_b.u_tx_fifo.half_q,
    fcj_lane_tb.dut.u_dir_b.u_tx_fifo.plain_q, fcj_lane_tb.dut.u_dir_b.u_tx_fifo.tx_data,
    fcj_lane_tb.dut.u_dir_b.u_tx_fifo.scrambler_q, fcj_lane_tb.dut.u_dir_b.u_rx_eb.memory,
    fcj_lane_tb.dut.u_dir_b.u_rx_eb.pin_data_q, fcj_lane_tb.dut.u_dir_b.u_rx_eb.out_block,
    fcj_lane_tb.dut.u_dir_b.u_rewrite.line_words_q, fcj_lane_tb.dut.u_dir_b.u_rewrite.hdr_data,
    fcj_lane_tb.dut.u_dir_b.u_rewrite.act_words_q, fcj_lane_tb.dut.u_dir_b.u_rewrite.comp_words_q,
    fcj_lane_tb.dut.u_dir_b.u_rewrite.rdy_words_q, fcj_lane_tb.dut.u_dir_b.u_rewrite.last_fill_q,
    fcj_lane_tb.dut.u_dir_b.u_rewrite.out_block, fcj_lane_tb.dut.u_dir_b.u_rewrite.count_q,
    fcj_lane_tb.dut.u_dir_b.u_rewrite.action_q, fcj_lane_tb.dut.u_dir_b.u_delay_buf.sram_wdata,
    {fcj_lane_tb.dut.u_dir_b.u_delay_buf.g_capture[2].capture_q, fcj_lane_tb.dut.u_dir_b.u_delay_buf.g_capture[1].capture_q, fcj_lane_tb.dut.u_dir_b.u_delay_buf.g_capture[0].capture_q}, fcj_lane_tb.dut.u_dir_b.u_delay_buf.pack0_q,
    fcj_lane_tb.dut.u_dir_b.u_delay_buf.pack1_q, fcj_lane_tb.dut.u_dir_b.u_delay_buf.out_words,
    fcj_lane_tb.dut.u_dir_b.u_decoder.out_words, fcj_lane_tb.dut.u_dir_b.u_decoder.payload_q,
    fcj_lane_tb.dut.u_dir_b.u_descrambler.out_block, fcj_lane_tb.dut.u_dir_b.u_descrambler.history_q
  );

  // Matcher
  fcj_load_count #(.NAME("u_match.value_q"), .WORDS(24), .WIDTH(32)) u_value (fcj_lane_tb.dut.u_match.core_clk,
    {fcj_lane_tb.dut.u_match.g_rule[3].value_q, fcj_lane_tb.dut.u_match.g_rule[2].value_q,
     fcj_lane_tb.dut.u_match.g_rule[1].value_q, fcj_lane_tb.dut.u_match.g_rule[0].value_q});
  fcj_load_count #(.NAME("u_match.mask_q"), .WORDS(24), .WIDTH(32)) u_mask (fcj_lane_tb.dut.u_match.core_clk,
    {fcj_lane_tb.dut.u_match.g_rule[3].mask_q, fcj_lane_tb.dut.u_match.g_rule[2].mask_q,
     fcj_lane_tb.dut.u_match.g_rule[1].mask_q, fcj_lane_tb.dut.u_match.g_rule[0].mask_q});
  fcj_load_count #(.NAME("u_match.hold_a_data_q"), .WIDTH(192)) u_hold_a (fcj_lane_tb.dut.u_match.core_clk, fcj_lane_tb.dut.u_match.hold_a_data_q);
  fcj_load_count #(.NAME("u_match.hold_b_data_q"), .WIDTH(192)) u_hold_b (fcj_lane_tb.dut.u_match.core_clk, fcj_lane_tb.dut.u_match.hold_b_data_q);
  fcj_load_count #(.NAME("u_match.sel_data_q"), .WIDTH(192)) u_select (fcj_lane_tb.dut.u_match.core_clk, fcj_lane_tb.dut.u_match.sel_data_q);
  fcj_load_count #(.NAME("u_match.word_match_q"), .WIDTH(24)) u_word_match (fcj_lane_tb.dut.u_match.core_clk, fcj_lane_tb.dut.u_match.word_match_q);

  // Statistics
  fcj_load_count #(.NAME("u_stats.low_q"), .WORDS(26), .WIDTH(32)) u_low (fcj_lane_tb.dut.u_stats.core_clk, fcj_lane_tb.dut.u_stats.low);
  fcj_load_count #(.NAME("u_stats.high_q"), .WORDS(26), .WIDTH(16)) u_high (fcj_lane_tb.dut.u_stats.core_clk, fcj_lane_tb.dut.u_stats.high);
  fcj_load_count #(.NAME("u_stats.hits_q"), .WORDS(8), .WIDTH(32)) u_hits (fcj_lane_tb.dut.u_stats.core_clk, fcj_lane_tb.dut.u_stats.hits);

  // Register file and rate monitor
  fcj_load_count #(.NAME("u_regs.read_region_q"), .WORDS(4), .WIDTH(32)) u_read_region (fcj_lane_tb.dut.u_regs.core_clk, fcj_lane_tb.dut.u_regs.read_region_q);
  fcj_load_count #(.NAME("u_rate.ppm_q"), .WORDS(2), .WIDTH(28)) u_ppm (fcj_lane_tb.dut.u_rate.core_clk, fcj_lane_tb.dut.u_rate.ppm_q);
  fcj_load_count #(.NAME("u_rate.count_q"), .WORDS(2), .WIDTH(20)) u_rate_count (fcj_lane_tb.dut.u_rate.core_clk, fcj_lane_tb.dut.u_rate.count_q);

endmodule

bind fcj_lane_tb fcj_load_rates u_load_rates ();
bind fcj_clock_gate fcj_gate_count u_gate_count (.clk(clk), .gated_clk(gated_clk));
