// Self-synchronous descrambler, x^58 + x^39 + 1 over the 64 payload bits
module fcj_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic        in_cw,
  output logic        out_valid,
  output logic [65:0] out_block,
  output logic        out_cw
);

  logic [57:0]  history_q;
  logic [121:0] line_bits;
  logic [63:0]  payload;

  assign line_bits = {in_block[65:2], history_q};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      payload[i] = line_bits[58 + i] ^ line_bits[19 + i] ^ line_bits[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      history_q <= 58'd0;
    end else if (in_valid) begin
      history_q <= in_block[65:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_block <= {payload, in_block[1:0]};
      out_cw <= in_cw;
    end
  end

endmodule
