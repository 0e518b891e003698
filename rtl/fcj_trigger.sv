// Trigger bus pin registers
module fcj_trigger (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic [7:0] trig_in,
  output logic [7:0] trig_out,
  output logic [7:0] trig_in_q,

  input  logic       hit_valid,
  input  logic [2:0] hit_line,
  input  logic [3:0] mark,
  input  logic [7:0] trig_sw
);

  logic [7:0] rule_pulse;

  // Rule i and rule i+8 share line i
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rule_pulse[i] = hit_valid && (hit_line == 3'(i));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trig_in_q <= 8'd0;
      trig_out <= 8'd0;
    end else begin
      trig_in_q <= trig_in;
      trig_out <= rule_pulse | trig_sw | {mark, 4'd0};
    end
  end

endmodule
