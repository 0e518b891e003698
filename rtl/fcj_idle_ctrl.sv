// Link activity and the four regional clock gates. A link is up while its
// synchronized activity toggle has changed within the last 64 cycles. Every
// gate enable is a flop that feeds its gate directly, and the next value
// follows reset, register access, the GATE_CTRL force and the automatic rule
// in that order of precedence.
module fcj_idle_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,

  input  logic       rx_activity_a,
  input  logic       rx_activity_b,
  input  logic       idle_ready_a,
  input  logic       idle_ready_b,
  input  logic       side_reset_a,
  input  logic       side_reset_b,
  input  logic       rx_ready_a,
  input  logic       rx_ready_b,
  output logic [1:0] link_up,

  input  logic [7:0] gate_ctrl,
  input  logic [3:0] region_access,
  output logic [3:0] gate_open,
  output logic [3:0] gate_enable,
  output logic [3:0] region_live,

  output logic       dir_a_clk,
  output logic       dir_b_clk,
  output logic       match_clk,
  output logic       stats_clk
);

  logic [1:0]      activity;
  logic [1:0]      activity_last_q;
  logic [1:0]      activity_change;
  logic [1:0]      activity_prior_q;
  logic [1:0]      rx_ready;
  logic [1:0][5:0] quiet_q;

  logic [3:0]      force_open;
  logic [3:0]      force_shut;
  logic [3:0]      automatic_open;
  logic            direction_open;
  logic [4:0]      linger_q;
  logic [3:0]      enable_q;
  logic [3:0]      enable_last_q;

  // Link activity
  fcj_sync #(
    .WIDTH (2)
  ) u_sync_activity (
    .clk (core_clk),
    .d   ({rx_activity_b, rx_activity_a}),
    .q   (activity)
  );

  // A receive reset clears the activity flag, which looks like a pair when the
  // flag was 1. So a change counts only while the receive side is out of
  // reset, as its release seen through a synchronizer shows. The change passes
  // one flop more than the release, so the reset's own change meets the mask
  // even when the two synchronizers resolve a cycle apart. A stopped clock that
  // returns clears the flag at least one receive edge before that release.
  fcj_sync #(
    .WIDTH (2)
  ) u_sync_rx_ready (
    .clk (core_clk),
    .d   ({rx_ready_b, rx_ready_a}),
    .q   (rx_ready)
  );

  always_ff @(posedge core_clk) begin
    activity_last_q <= activity;
    activity_prior_q <= activity_last_q;
  end

  assign activity_change = (activity_last_q ^ activity_prior_q) & rx_ready;

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < 2; d++) begin
      if (!core_rst_n) begin
        link_up[d] <= 1'b0;
        quiet_q[d] <= 6'd0;
      end else if (activity_change[d]) begin
        link_up[d] <= 1'b1;
        quiet_q[d] <= 6'd0;
      end else if (quiet_q[d] == 6'd63) begin
        link_up[d] <= 1'b0;
      end else begin
        quiet_q[d] <= quiet_q[d] + 6'd1;
      end
    end
  end

  // Gate rules
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      force_open[g] = (gate_ctrl[2*g +: 2] == 2'd1);
      force_shut[g] = (gate_ctrl[2*g +: 2] == 2'd2);
    end
  end

  assign direction_open = enable_q[0] || enable_q[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      linger_q <= 5'd0;
    end else if (direction_open) begin
      linger_q <= 5'd16;
    end else if (linger_q != 5'd0) begin
      linger_q <= linger_q - 5'd1;
    end
  end

  assign automatic_open[0] = link_up[0] || !idle_ready_a;
  assign automatic_open[1] = link_up[1] || !idle_ready_b;
  assign automatic_open[2] = direction_open || (linger_q != 5'd0);
  assign automatic_open[3] = direction_open || (linger_q != 5'd0);

  // Enable flops, all open in reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_q <= 4'b1111;
      enable_last_q <= 4'b1111;
    end else begin
      enable_q <= {2'b00, side_reset_b, side_reset_a} | region_access | force_open | (~force_shut & automatic_open);
      enable_last_q <= enable_q;
    end
  end

  assign gate_enable = enable_q;

  // A region's outputs hold their last value once its gate shuts, so a
  // consumer takes them only in cycles that follow a clock edge of the region.
  assign region_live = enable_last_q | {4{test_mode}};
  assign gate_open = enable_q & enable_last_q;

  // Regional gates
  fcj_clock_gate u_cg_dir_a (
    .clk         (core_clk),
    .enable      (enable_q[0]),
    .test_enable (test_mode),
    .gated_clk   (dir_a_clk)
  );

  fcj_clock_gate u_cg_dir_b (
    .clk         (core_clk),
    .enable      (enable_q[1]),
    .test_enable (test_mode),
    .gated_clk   (dir_b_clk)
  );

  fcj_clock_gate u_cg_match (
    .clk         (core_clk),
    .enable      (enable_q[2]),
    .test_enable (test_mode),
    .gated_clk   (match_clk)
  );

  fcj_clock_gate u_cg_stats (
    .clk         (core_clk),
    .enable      (enable_q[3]),
    .test_enable (test_mode),
    .gated_clk   (stats_clk)
  );

endmodule
