// Channel estimator against its mutant. A start comes only while the
// estimator is idle, as the interface allows bst_start only then.
module estimator_miter
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        carrier,
  input  logic [2:0]  code,
  input  logic [63:0] read_data
);

  // START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // COPIES
  logic                      read_valid [2];
  logic [7:0]                read_address [2];
  logic [4:0][15:0]          taps_gmsk [2];
  logic [4:0][15:0]          taps_psk [2];
  logic                      res_valid [2];
  logic [RESIDUAL_WIDTH-1:0] res_gmsk [2];
  logic [RESIDUAL_WIDTH-1:0] res_psk [2];

  branch_estimator gold (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(code),
    .read_valid(read_valid[0]), .read_address(read_address[0]), .read_data(read_data),
    .taps_gmsk(taps_gmsk[0]), .taps_psk(taps_psk[0]), .est_res_valid(res_valid[0]),
    .est_res_gmsk(res_gmsk[0]), .est_res_psk(res_psk[0])
  );

  branch_estimator_mutant gate (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(code),
    .read_valid(read_valid[1]), .read_address(read_address[1]), .read_data(read_data),
    .taps_gmsk(taps_gmsk[1]), .taps_psk(taps_psk[1]), .est_res_valid(res_valid[1]),
    .est_res_gmsk(res_gmsk[1]), .est_res_psk(res_psk[1])
  );

  // IDLE RULE
  always_comb begin
    if (start) begin
      assume (!gold.busy_q && gold.tag_valid == '0 && !gold.sample_valid && !gold.taps_load);
      assume (!gold.error_valid && !gold.square_valid && !gold.energy_done);
    end
  end

  // STATE
  // Both copies hold the same registers, apart from the accumulators once a
  // residual sample can have reached them, which is from cycle 26 of a run
  // until the next start clears them.
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  always_comb begin
    `SAME(busy_q);
    `SAME(cycle_q);
    `SAME(carrier_q);
    `SAME(training);
    `SAME(tag_valid);
    `SAME(tag_residual);
    for (int stage = 0; stage < 3; stage++) begin
      `SAME(tag_index[stage]);
    end
    `SAME(sample_valid);
    `SAME(sample_residual);
    `SAME(sample_index);
    `SAME(sample);
    `SAME(correlation_use);
    `SAME(correlation_negate);
    `SAME(residual_negate);
    `SAME(taps_load);
    `SAME(error_valid);
    `SAME(error_last);
    `SAME(square_valid);
    `SAME(square_last);
    `SAME(taps);
    `SAME(square_q);
    `SAME(energy);
    `SAME(energy_done);
    `SAME(g_hypothesis[0].magnitude_q);
    `SAME(g_hypothesis[1].magnitude_q);
    if (gold.busy_q && gold.cycle_q <= 6'd25) begin
      for (int tap = 0; tap < 5; tap++) begin
        `SAME(g_hypothesis[0].g_part[0].acc[tap]);
        `SAME(g_hypothesis[0].g_part[1].acc[tap]);
        `SAME(g_hypothesis[1].g_part[0].acc[tap]);
        `SAME(g_hypothesis[1].g_part[1].acc[tap]);
      end
    end
    if (started && gold.busy_q && gold.cycle_q <= 6'd25) begin
      assert (!(gold.sample_valid && gold.sample_residual));
    end
  end

  // OUTPUTS
  always_comb begin
    if (started) begin
      assert (read_valid[0] == read_valid[1]);
      assert (read_address[0] == read_address[1]);
      assert (taps_gmsk[0] == taps_gmsk[1]);
      assert (taps_psk[0] == taps_psk[1]);
      assert (res_valid[0] == res_valid[1]);
      assert (res_gmsk[0] == res_gmsk[1]);
      assert (res_psk[0] == res_psk[1]);
    end
  end

endmodule
