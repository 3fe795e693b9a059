// Reset synchronizer, asynchronous assert and synchronous release.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  // Scan shift must not reset the design, so test mode takes the pin directly.
  assign rst_sync_n = test_mode ? rst_n : stage[STAGES-1];

endmodule
