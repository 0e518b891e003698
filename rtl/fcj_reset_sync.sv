// Reset synchronizer: asynchronous assert, release after two clock edges
module fcj_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_q1;
  logic stage_q2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q1 <= 1'b0;
      stage_q2 <= 1'b0;
    end else begin
      stage_q1 <= 1'b1;
      stage_q2 <= stage_q1;
    end
  end

  // Scan takes the reset straight from the port
  assign rst_n = test_mode ? arst_n : stage_q2;

endmodule
