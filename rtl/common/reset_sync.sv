// Reset synchronizer: asynchronous assertion, release after STAGES clock edges
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] reset_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_chain <= '0;
    end else begin
      reset_chain <= {reset_chain[STAGES-2:0], 1'b1};
    end
  end

  // scan shift drives the reset straight from its pin
  assign rst_sync_n = test_mode ? rst_n : reset_chain[STAGES-1];

endmodule
