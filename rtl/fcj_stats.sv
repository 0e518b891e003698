// Event counters of both directions. Each 48-bit counter adds its increment
// to a 32-bit low part and passes the carry through a register into the
// 16-bit high part a cycle later, so the true value is the two parts plus
// that pending carry. A read of a low word is exact, and latches the high
// part with its pending carry, which the next read of a high word resolves.
module fcj_stats #(
  parameter int JAM_RULES = 8
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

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

  logic                                 req_q;
  logic                                 write_q;
  logic [11:0]                          addr_q;
  logic                                 clear_bit_q;
  logic                                 clear;

  logic [1:0][COUNTERS-1:0][9:0]        increment;
  logic [1:0][COUNTERS-1:0][31:0]       low_q;
  logic [1:0][COUNTERS-1:0]             carry_q;
  logic [1:0][COUNTERS-1:0][15:0]       high_q;
  logic [1:0][JAM_RULES-1:0][31:0]      hits_q;

  logic                                 read;
  logic [1:0][COUNTERS-1:0]             low_select;
  logic                                 high_select;
  logic [1:0][JAM_RULES-1:0]            hits_select;
  logic [31:0]                          read_word;
  logic [15:0]                          latch_high;
  logic                                 latch_carry;
  logic [15:0]                          held_high_q;
  logic                                 held_carry_q;

  // Bus input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= bus_req;
    end
  end

  always_ff @(posedge core_clk) begin
    write_q <= bus_write;
    addr_q <= bus_addr;
    clear_bit_q <= bus_wdata[0];
  end

  // STATS_CTRL and the reset clear every counter, and an event in that cycle is lost
  assign clear = !core_rst_n || (req_q && write_q && (addr_q == 12'h0FF) && clear_bit_q);

  // Event counters
  assign increment[0] = stat_inc_a;
  assign increment[1] = stat_inc_b;

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear) begin
          low_q[d][i] <= 32'd0;
          carry_q[d][i] <= 1'b0;
          high_q[d][i] <= 16'd0;
        end else begin
          {carry_q[d][i], low_q[d][i]} <= {1'b0, low_q[d][i]} + {23'd0, increment[d][i]};
          high_q[d][i] <= high_q[d][i] + {15'd0, carry_q[d][i]};
        end
      end
    end
  end

  // Rule hit counters
  always_ff @(posedge core_clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int r = 0; r < JAM_RULES; r++) begin
        if (clear) begin
          hits_q[d][r] <= 32'd0;
        end else if (hit_valid && (hit_dir == 1'(d)) && (hit_rule == 4'(r))) begin
          hits_q[d][r] <= hits_q[d][r] + 32'd1;
        end
      end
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
        read_word = read_word | (low_q[d][i] & {32{low_select[d][i]}});
        latch_high = latch_high | (high_q[d][i] & {16{low_select[d][i]}});
        latch_carry = latch_carry | (carry_q[d][i] && low_select[d][i]);
      end
      for (int r = 0; r < JAM_RULES; r++) begin
        read_word = read_word | (hits_q[d][r] & {32{hits_select[d][r]}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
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
