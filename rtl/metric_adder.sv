// Four-branch sum of the partitions' branch metrics.
module metric_adder
  import redonda_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              bm_valid,
  input  logic [BM_BUS_WIDTH-1:0] bm_data [4],
  output logic                    sum_valid,
  output logic [SUM_WIDTH-1:0]    sum_data [LANES]
);

  logic [3:0]              input_valid;
  logic [BM_BUS_WIDTH-1:0] input_data [4];

  // INPUT REGISTER
  // The data registers load every cycle, since the valid bits qualify them
  // and an enable would cost a multiplexer per bit.
  always_ff @(posedge clk) begin
    input_data <= bm_data;
  end

  // SUM REGISTER
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_data[lane] <= SUM_WIDTH'(input_data[0][lane*METRIC_WIDTH +: METRIC_WIDTH])
                      + SUM_WIDTH'(input_data[1][lane*METRIC_WIDTH +: METRIC_WIDTH])
                      + SUM_WIDTH'(input_data[2][lane*METRIC_WIDTH +: METRIC_WIDTH])
                      + SUM_WIDTH'(input_data[3][lane*METRIC_WIDTH +: METRIC_WIDTH]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      sum_valid <= 1'b0;
    end else begin
      input_valid <= bm_valid;
      sum_valid <= input_valid[0];
    end
  end

`ifndef SYNTHESIS
  // CHECK ARMING
  // Checks start after a reset of at least four edges, since a simulation
  // may begin with random register contents and the reset still high. From
  // random synchronizer contents at power-up this reset can also be low for
  // up to three edges while the partitions stay unreset, which armed the
  // checks too early in gate simulation run s26 (reset_start, seed 5).
  logic       reset_seen;
  logic [1:0] reset_edges;

  initial begin
    reset_seen = 1'b0;
    reset_edges = 2'd0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end else begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // BRANCH ALIGNMENT CHECK
  // The four partitions are driven alike, so their batches must arrive together.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (input_valid == '0 || input_valid == '1)
        else $error("metric_adder: partition batches out of step (valid %b)", input_valid);
    end
  end
`endif

endmodule
