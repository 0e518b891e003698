// Khella-FCJ in-line jammer lane
module fcj_lane #(
  parameter int JAM_RULES = 4
) (
  input  logic         rxa_clk,
  input  logic         rxa_rst_n,
  input  logic [131:0] rxa_data,
  input  logic         rxa_valid,
  input  logic         rxa_cw,
  output logic [131:0] txb_data,
  output logic         txb_cw,
  input  logic         txb_ready,

  input  logic         rxb_clk,
  input  logic         rxb_rst_n,
  input  logic [131:0] rxb_data,
  input  logic         rxb_valid,
  input  logic         rxb_cw,
  output logic [131:0] txa_data,
  output logic         txa_cw,
  input  logic         txa_ready,

  input  logic [7:0]   trig_in,
  output logic [7:0]   trig_out,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  input  logic         test_mode,
  // Scan chains are stitched in the layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Core reset
  logic              core_sync_rst_n;

  // Clocks and gates
  logic              dir_a_clk;
  logic              dir_b_clk;
  logic              match_clk;
  logic              stats_clk;
  logic [1:0]        link_up;
  logic [3:0]        region_access;
  logic [3:0]        gate_open;
  logic [3:0]        gate_enable;
  logic [7:0]        gate_ctrl;
  // The statistics region drives only the read tree, which masks it already.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        region_live;
  /* verilator lint_on UNUSEDSIGNAL */

  // Directions
  logic              rx_activity_a;
  logic              rx_activity_b;
  logic              idle_ready_a;
  logic              idle_ready_b;
  logic              side_reset_a;
  logic              side_reset_b;
  logic              rx_ready_a;
  logic              rx_ready_b;
  logic [1:0]        flushing;

  // Register bus
  logic              port_rst_n;
  logic              port_req;
  logic              port_write;
  logic [15:0]       port_addr;
  logic [31:0]       port_wdata;
  logic              port_ack;
  logic [31:0]       port_rdata;
  logic              bus_write;
  logic [11:0]       bus_addr;
  logic [31:0]       bus_wdata;
  logic              bus_req_global;
  logic              bus_req_dir_a;
  logic              bus_req_dir_b;
  logic              bus_req_match;
  logic              bus_req_stats;
  logic [31:0]       rdata_rate;
  logic [31:0]       rdata_dir_a;
  logic [31:0]       rdata_dir_b;
  logic [31:0]       rdata_match;
  logic [31:0]       rdata_stats;

  // Matcher buses
  logic              hdr_a_valid;
  logic [3:0]        hdr_a_tag;
  logic [191:0]      hdr_a_data;
  logic              hdr_b_valid;
  logic [3:0]        hdr_b_tag;
  logic [191:0]      hdr_b_data;
  logic              vrd_a_valid;
  logic [3:0]        vrd_a_tag;
  logic              vrd_a_hit;
  logic [3:0]        vrd_a_rule;
  logic [2:0]        vrd_a_action;
  logic [3:0]        vrd_a_count;
  logic              vrd_b_valid;
  logic [3:0]        vrd_b_tag;
  logic              vrd_b_hit;
  logic [3:0]        vrd_b_rule;
  logic [2:0]        vrd_b_action;
  logic [3:0]        vrd_b_count;
  logic              hit_valid;
  logic              hit_dir;
  logic [3:0]        hit_rule;
  logic [JAM_RULES-1:0] hit_last;
  logic [15:0]       held_a_tags;
  logic [15:0]       held_b_tags;

  // Statistics and trigger
  logic [12:0][9:0]  stat_inc_a;
  logic [12:0][9:0]  stat_inc_b;
  logic              hdr_a_live;
  logic              hdr_b_live;
  logic              vrd_a_live;
  logic              vrd_b_live;
  logic              hit_live;
  logic [3:0]        mark_live;
  logic [12:0][9:0]  stat_inc_a_live;
  logic [12:0][9:0]  stat_inc_b_live;
  logic [7:0]        trig_in_q;
  logic [7:0]        trig_sw;

  assign scan_out = 16'd0;

  fcj_reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_rst_n)
  );

  // Outputs of gated regions, taken only while the region is clocked
  assign hdr_a_live = hdr_a_valid && region_live[0];
  assign hdr_b_live = hdr_b_valid && region_live[1];
  assign stat_inc_a_live = region_live[0] ? stat_inc_a : '0;
  assign stat_inc_b_live = region_live[1] ? stat_inc_b : '0;
  assign vrd_a_live = vrd_a_valid && region_live[2];
  assign vrd_b_live = vrd_b_valid && region_live[2];
  assign hit_live = hit_valid && region_live[2];

  // The matcher's held tags go to the directions unmasked, since what a shut
  // gate holds is what they describe

  // Spent marks on lines 4 to 7, which only the four-rule build leaves free
  if (JAM_RULES == 4) begin : g_mark
    assign mark_live = region_live[2] ? hit_last : 4'd0;
  end else begin : g_no_mark
    assign mark_live = 4'd0;
  end

  // Direction A, port A to port B
  fcj_dir u_dir_a (
    .core_clk           (dir_a_clk),
    .core_rst_n         (core_sync_rst_n),
    .core_rst_n_port    (core_rst_n),
    .test_mode          (test_mode),
    .rx_clk             (rxa_clk),
    .rx_rst_n_port      (rxa_rst_n),
    .rx_data            (rxa_data),
    .rx_valid           (rxa_valid),
    .rx_cw              (rxa_cw),
    .rx_activity_toggle (rx_activity_a),
    .tx_clk             (tx_clk),
    .tx_rst_n_port      (tx_rst_n),
    .tx_data            (txa_data),
    .tx_cw              (txa_cw),
    .tx_ready           (txa_ready),
    .link_up            (link_up[0]),
    .idle_ready         (idle_ready_a),
    .flushing           (flushing[0]),
    .bus_req            (bus_req_dir_a),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_rdata          (rdata_dir_a),
    .hdr_valid          (hdr_a_valid),
    .hdr_tag            (hdr_a_tag),
    .hdr_data           (hdr_a_data),
    .vrd_valid          (vrd_a_live),
    .vrd_tag            (vrd_a_tag),
    .vrd_hit            (vrd_a_hit),
    .vrd_rule           (vrd_a_rule),
    .vrd_action         (vrd_a_action),
    .vrd_count          (vrd_a_count),
    .held_tags          (held_a_tags),
    .stat_inc           (stat_inc_a),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_frame           (),
    .side_in_reset      (side_reset_a),
    .rx_side_ready      (rx_ready_a)
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Direction B, port B to port A
  fcj_dir u_dir_b (
    .core_clk           (dir_b_clk),
    .core_rst_n         (core_sync_rst_n),
    .core_rst_n_port    (core_rst_n),
    .test_mode          (test_mode),
    .rx_clk             (rxb_clk),
    .rx_rst_n_port      (rxb_rst_n),
    .rx_data            (rxb_data),
    .rx_valid           (rxb_valid),
    .rx_cw              (rxb_cw),
    .rx_activity_toggle (rx_activity_b),
    .tx_clk             (tx_clk),
    .tx_rst_n_port      (tx_rst_n),
    .tx_data            (txb_data),
    .tx_cw              (txb_cw),
    .tx_ready           (txb_ready),
    .link_up            (link_up[1]),
    .idle_ready         (idle_ready_b),
    .flushing           (flushing[1]),
    .bus_req            (bus_req_dir_b),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_rdata          (rdata_dir_b),
    .hdr_valid          (hdr_b_valid),
    .hdr_tag            (hdr_b_tag),
    .hdr_data           (hdr_b_data),
    .vrd_valid          (vrd_b_live),
    .vrd_tag            (vrd_b_tag),
    .vrd_hit            (vrd_b_hit),
    .vrd_rule           (vrd_b_rule),
    .vrd_action         (vrd_b_action),
    .vrd_count          (vrd_b_count),
    .held_tags          (held_b_tags),
    .stat_inc           (stat_inc_b),
    /* verilator lint_off PINCONNECTEMPTY */
    .in_frame           (),
    .side_in_reset      (side_reset_b),
    .rx_side_ready      (rx_ready_b)
    /* verilator lint_on PINCONNECTEMPTY */
  );

  fcj_jam_match #(
    .JAM_RULES (JAM_RULES)
  ) u_match (
    .core_clk     (match_clk),
    .core_rst_n   (core_sync_rst_n),
    .test_mode    (test_mode),
    .bus_req      (bus_req_match),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (rdata_match),
    .trig_in_q    (trig_in_q),
    .hdr_a_valid  (hdr_a_live),
    .hdr_a_tag    (hdr_a_tag),
    .hdr_a_data   (hdr_a_data),
    .hdr_b_valid  (hdr_b_live),
    .hdr_b_tag    (hdr_b_tag),
    .hdr_b_data   (hdr_b_data),
    .vrd_a_valid  (vrd_a_valid),
    .vrd_a_tag    (vrd_a_tag),
    .vrd_a_hit    (vrd_a_hit),
    .vrd_a_rule   (vrd_a_rule),
    .vrd_a_action (vrd_a_action),
    .vrd_a_count  (vrd_a_count),
    .vrd_b_valid  (vrd_b_valid),
    .vrd_b_tag    (vrd_b_tag),
    .vrd_b_hit    (vrd_b_hit),
    .vrd_b_rule   (vrd_b_rule),
    .vrd_b_action (vrd_b_action),
    .vrd_b_count  (vrd_b_count),
    .hit_valid    (hit_valid),
    .hit_dir      (hit_dir),
    .hit_rule     (hit_rule),
    .hit_last     (hit_last),
    .held_a_tags  (held_a_tags),
    .held_b_tags  (held_b_tags)
  );

  fcj_stats #(
    .JAM_RULES (JAM_RULES)
  ) u_stats (
    .core_clk   (stats_clk),
    .core_rst_n (core_sync_rst_n),
    .test_mode  (test_mode),
    .bus_req    (bus_req_stats),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (rdata_stats),
    .stat_inc_a (stat_inc_a_live),
    .stat_inc_b (stat_inc_b_live),
    .hit_valid  (hit_live),
    .hit_dir    (hit_dir),
    .hit_rule   (hit_rule)
  );

  fcj_rate_mon u_rate (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .core_rst_n_port (core_rst_n),
    .test_mode       (test_mode),
    .rxa_clk         (rxa_clk),
    .rxa_rst_n_port  (rxa_rst_n),
    .rxb_clk         (rxb_clk),
    .rxb_rst_n_port  (rxb_rst_n),
    .bus_req         (bus_req_global),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (rdata_rate)
  );

  fcj_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n_port  (cfg_rst_n),
    .core_clk        (core_clk),
    .core_rst_n_port (core_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .port_rst_n      (port_rst_n),
    .port_req        (port_req),
    .port_write      (port_write),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata)
  );

  fcj_regs u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .port_rst_n     (port_rst_n),
    .test_mode      (test_mode),
    .port_req       (port_req),
    .port_write     (port_write),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_ack       (port_ack),
    .port_rdata     (port_rdata),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_req_global (bus_req_global),
    .bus_req_dir_a  (bus_req_dir_a),
    .bus_req_dir_b  (bus_req_dir_b),
    .bus_req_match  (bus_req_match),
    .bus_req_stats  (bus_req_stats),
    .rdata_rate     (rdata_rate),
    .rdata_dir_a    (rdata_dir_a),
    .rdata_dir_b    (rdata_dir_b),
    .rdata_match    (rdata_match),
    .rdata_stats    (rdata_stats),
    .region_access  (region_access),
    .gate_open      (gate_open),
    .gate_ctrl      (gate_ctrl),
    .link_up        (link_up),
    .gate_enable    (gate_enable),
    .flushing       (flushing),
    .trig_sw        (trig_sw),
    .trig_in_q      (trig_in_q)
  );

  fcj_trigger u_trig (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .trig_in    (trig_in),
    .trig_out   (trig_out),
    .trig_in_q  (trig_in_q),
    .hit_valid  (hit_live),
    .hit_line   (hit_rule[2:0]),
    .mark       (mark_live),
    .trig_sw    (trig_sw)
  );

  fcj_idle_ctrl u_idle (
    .core_clk      (core_clk),
    .core_rst_n    (core_sync_rst_n),
    .test_mode     (test_mode),
    .rx_activity_a (rx_activity_a),
    .rx_activity_b (rx_activity_b),
    .idle_ready_a  (idle_ready_a),
    .idle_ready_b  (idle_ready_b),
    .side_reset_a  (side_reset_a),
    .side_reset_b  (side_reset_b),
    .rx_ready_a    (rx_ready_a),
    .rx_ready_b    (rx_ready_b),
    .link_up       (link_up),
    .gate_ctrl     (gate_ctrl),
    .region_access (region_access),
    .gate_open     (gate_open),
    .gate_enable   (gate_enable),
    .region_live   (region_live),
    .dir_a_clk     (dir_a_clk),
    .dir_b_clk     (dir_b_clk),
    .match_clk     (match_clk),
    .stats_clk     (stats_clk)
  );

endmodule
