// Event counters of both directions. Each 48-bit counter adds its increment
// to a 32-bit low part and passes the carry through a register into the
// 16-bit high part a cycle later, so the true value is the two parts plus
// that pending carry. A read of a low word is exact, and latches the high
// part with its pending carry, which the next read of a high word resolves.
// Each low part, each group of high parts and each group of hit counters has a
// clock gate below the regional gate that opens only when it can count or clear.
module fcj_stats #(
  parameter int JAM_RULES = 8
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,

  input  logic              bus_req,
  input  logic              bus_write,
  input  logic [11:0]       bus_addr,
  // Only bit 0 of the write data is used here (STATS_CTRL).
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       bus_rdata,

  input  logic [12:0][9:0]  stat_inc_a,
  input  logic [12:0][9:0]  stat_inc_b,
  input  logic              hit_valid,
  input  logic              hit_dir,
  input  logic [3:0]        hit_rule
);

  localparam int COUNTERS = 13;
  localparam int HIGH_SPLIT = 7;
  localparam int HIT_GROUPS = (JAM_RULES + 3) / 4;

  logic                                 req_q;
  logic                                 answer_q;
  logic                                 write_q;
  logic [11:0]                          addr_q;
  logic                                 clear_bit_q;
  logic                                 clear;

  // Counter parts, held in g_direction
  logic [1:0][COUNTERS-1:0][9:0]        increment;
  logic [1:0][COUNTERS-1:0][31:0]       low;
  logic [1:0][COUNTERS-1:0]             carry;
  logic [1:0][COUNTERS-1:0][15:0]       high;
  logic [1:0][JAM_RULES-1:0][31:0]      hits;

  logic                                 read;
  logic [1:0][COUNTERS-1:0]             low_select;
  logic                                 high_select;
  logic [1:0][JAM_RULES-1:0]            hits_select;
  logic [31:0]                          read_word;
  logic [15:0]                          latch_high;
  logic                                 latch_carry;
  logic [15:0]                          held_high_q;
  logic                                 held_carry_q;
  logic                                 answer_clk;

  // Bus input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_q <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      req_q <= bus_req;
      answer_q <= req_q;
    end
  end

  always_ff @(posedge core_clk) begin
    write_q <= bus_write;
    addr_q <= bus_addr;
    clear_bit_q <= bus_wdata[0];
  end

  // STATS_CTRL and the reset clear every counter, and an event in that cycle is lost
  assign clear = !core_rst_n || (req_q && write_q && (addr_q == 12'h0FF) && clear_bit_q);

  assign increment[0] = stat_inc_a;
  assign increment[1] = stat_inc_b;

  for (genvar d = 0; d < 2; d++) begin : g_direction

    logic [1:0]            high_clk;
    logic [HIT_GROUPS-1:0] hits_clk;

    // High parts, counters 0 to 6 behind one gate and 7 to 12 behind the other
    for (genvar h = 0; h < 2; h++) begin : g_high
      localparam int FIRST = h * HIGH_SPLIT;
      localparam int COUNT = (h == 0) ? HIGH_SPLIT : COUNTERS - HIGH_SPLIT;

      fcj_clock_gate u_cg_high (
        .clk         (core_clk),
        .enable      (clear || (carry[d][FIRST +: COUNT] != '0)),
        .test_enable (test_mode),
        .gated_clk   (high_clk[h])
      );
    end

    // Event counters
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
      localparam int HALF = (i < HIGH_SPLIT) ? 0 : 1;

      logic [31:0] low_q;
      logic        carry_q;
      logic [15:0] high_q;
      logic        low_clk;

      // A pending carry falls in the next cycle without an event, so it opens
      // the gate too.
      fcj_clock_gate u_cg_low (
        .clk         (core_clk),
        .enable      (clear || (increment[d][i] != 10'd0) || carry_q),
        .test_enable (test_mode),
        .gated_clk   (low_clk)
      );

      always_ff @(posedge low_clk) begin
        if (clear) begin
          low_q <= 32'd0;
          carry_q <= 1'b0;
        end else begin
          {carry_q, low_q} <= {1'b0, low_q} + {23'd0, increment[d][i]};
        end
      end

      always_ff @(posedge high_clk[HALF]) begin
        if (clear) begin
          high_q <= 16'd0;
        end else begin
          high_q <= high_q + {15'd0, carry_q};
        end
      end

      assign low[d][i] = low_q;
      assign carry[d][i] = carry_q;
      assign high[d][i] = high_q;
    end

    // Rule hit counters, four rules to a gate
    for (genvar g = 0; g < HIT_GROUPS; g++) begin : g_hits
      fcj_clock_gate u_cg_hits (
        .clk         (core_clk),
        .enable      (clear || (hit_valid && (hit_dir == 1'(d)) && (hit_rule[3:2] == 2'(g)))),
        .test_enable (test_mode),
        .gated_clk   (hits_clk[g])
      );
    end

    for (genvar r = 0; r < JAM_RULES; r++) begin : g_rule
      logic [31:0] hits_q;

      always_ff @(posedge hits_clk[r / 4]) begin
        if (clear) begin
          hits_q <= 32'd0;
        end else if (hit_valid && (hit_dir == 1'(d)) && (hit_rule == 4'(r))) begin
          hits_q <= hits_q + 32'd1;
        end
      end

      assign hits[d][r] = hits_q;
    end

  end

  // Address decode
  assign read = req_q && !write_q;
  assign high_select = read && (addr_q[11:7] == 5'd0) && (addr_q[5] == 1'b0) && (addr_q[4:1] < 4'(COUNTERS)) && addr_q[0];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        low_select[d][i] = read && (addr_q[11:0] == 12'(64*d + 2*i));
      end
      for (int r = 0; r < JAM_RULES; r++) begin
        hits_select[d][r] = read && (addr_q[11:0] == 12'(128 + 32*d + r));
      end
    end
  end

  // Read multiplexer and high-word latch
  always_comb begin
    read_word = high_select ? {16'd0, held_high_q + {15'd0, held_carry_q}} : 32'd0;
    latch_high = 16'd0;
    latch_carry = 1'b0;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        read_word = read_word | (low[d][i] & {32{low_select[d][i]}});
        latch_high = latch_high | (high[d][i] & {16{low_select[d][i]}});
        latch_carry = latch_carry | (carry[d][i] && low_select[d][i]);
      end
      for (int r = 0; r < JAM_RULES; r++) begin
        read_word = read_word | (hits[d][r] & {32{hits_select[d][r]}});
      end
    end
  end

  // The read data is 0 outside the cycle after a request and the holding
  // register loads only on a read, so one gate serves both.
  fcj_clock_gate u_cg_answer (
    .clk         (core_clk),
    .enable      (!core_rst_n || req_q || answer_q),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
      held_high_q <= 16'd0;
      held_carry_q <= 1'b0;
    end else begin
      bus_rdata <= read_word;
      if (|low_select) begin
        held_high_q <= latch_high;
        held_carry_q <= latch_carry;
      end
    end
  end

endmodule
