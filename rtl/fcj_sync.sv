// Two-flop synchronizer
module fcj_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q1;
  logic [WIDTH-1:0] stage_q2;

  always_ff @(posedge clk) begin
    stage_q1 <= d;
    stage_q2 <= stage_q1;
  end

  assign q = stage_q2;

endmodule
