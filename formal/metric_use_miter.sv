// The top's four-branch adder and ACS against a second copy that sees other
// branch metrics whenever bm_valid is low, as from partitions whose bm_data
// holds no value outside a batch.
`ifndef GATE_ACS
`define GATE_ACS acs_unit_mutant
`endif
`ifndef GOLD_ACS
`define GOLD_ACS acs_unit
`endif
`ifndef ADDER
`define ADDER metric_adder
`endif

module metric_use_miter
  import redonda_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    trellis_enable,
  input  logic                    psk,
  input  logic                    segment_init,
  input  logic [3:0]              start_state,
  input  logic                    issue,
  input  logic                    issue_first,
  input  logic [2:0]              first_decision,
  input  logic                    bm_valid,
  input  logic [BM_BUS_WIDTH-1:0] bm_data [4],
  input  logic [BM_BUS_WIDTH-1:0] other_data [4]
);

  // START
  // Reset is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifndef STEP_GROUP
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end
`endif

  // COPIES
  // The top drives the four partitions alike, so their bm_valid pins are one
  // signal here.
  logic                    clk_trellis;
  logic [BM_BUS_WIDTH-1:0] gate_data [4];
  logic                    sum_valid [2];
  logic [SUM_WIDTH-1:0]    sum_data [2][LANES];
  logic [23:0]             surv_dec [2];
  logic                    step_done [2];
  logic                    capture [2];
  logic [31:0]             survivor_word [2][4];
  logic [PATH_WIDTH-1:0]   path_zero [2];
  logic [PATH_WIDTH-1:0]   path_eight [2];

  clock_gate u_gate (.clk(clk), .enable(trellis_enable | ~rst_n), .scan_en(1'b0), .gated_clk(clk_trellis));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      gate_data[b] = bm_valid ? bm_data[b] : other_data[b];
    end
  end

  `ADDER gold_adder (
    .clk(clk_trellis), .rst_n(rst_n), .bm_valid({4{bm_valid}}), .bm_data(bm_data), .sum_valid(sum_valid[0]),
    .sum_data(sum_data[0])
  );

  `ADDER gate_adder (
    .clk(clk_trellis), .rst_n(rst_n), .bm_valid({4{bm_valid}}), .bm_data(gate_data), .sum_valid(sum_valid[1]),
    .sum_data(sum_data[1])
  );

  `GOLD_ACS gold (
    .clk(clk_trellis), .rst_n(rst_n), .psk(psk), .segment_init(segment_init), .start_state(start_state),
    .issue(issue), .issue_first(issue_first), .first_decision(first_decision), .sum_valid(sum_valid[0]),
    .sum_data(sum_data[0]), .surv_dec(surv_dec[0]), .step_done(step_done[0]), .capture(capture[0]),
    .survivor_word(survivor_word[0]), .path_zero(path_zero[0]), .path_eight(path_eight[0])
  );

  `GATE_ACS gate (
    .clk(clk_trellis), .rst_n(rst_n), .psk(psk), .segment_init(segment_init), .start_state(start_state),
    .issue(issue), .issue_first(issue_first), .first_decision(first_decision), .sum_valid(sum_valid[1]),
    .sum_data(sum_data[1]), .surv_dec(surv_dec[1]), .step_done(step_done[1]), .capture(capture[1]),
    .survivor_word(survivor_word[1]), .path_zero(path_zero[1]), .path_eight(path_eight[1])
  );

  // STATE
  // Each data register is compared in the cycles that its valid bit marks,
  // and every other register always.
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)
`define SAME_ADDER(name) if (started) assert (gold_adder.name == gate_adder.name); else assume (gold_adder.name == gate_adder.name)

  always_comb begin
    `SAME_ADDER(input_valid);
    `SAME_ADDER(sum_valid);
    if (started) begin
      assert (gold_adder.input_valid == '0 || gold_adder.input_valid == '1);
    end else begin
      assume (gold_adder.input_valid == '0 || gold_adder.input_valid == '1);
    end
    if (gold_adder.input_valid[0]) begin
      for (int b = 0; b < 4; b++) begin
        `SAME_ADDER(input_data[b]);
      end
    end
    if (gold_adder.sum_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        `SAME_ADDER(sum_data[lane]);
      end
    end

    `SAME(batch);
    `SAME(add_valid);
    `SAME(add_batch);
    `SAME(compare_valid);
    `SAME(compare_batch);
    `SAME(select_valid);
    `SAME(select_batch);
    `SAME(gmsk_valid);
    `SAME(margin_valid);
    `SAME(gmsk_batch);
    `SAME(margin_batch);
    `SAME(surv_dec);
    if (gold.add_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        `SAME(candidate[lane]);
      end
    end
    if (gold.compare_valid) begin
      for (int slot = 0; slot < LANES / 8; slot++) begin
        `SAME(winner[slot]);
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          `SAME(set_min[slot][bit_index][0]);
          `SAME(set_min[slot][bit_index][1]);
        end
      end
    end
    if (gold.gmsk_valid) begin
      for (int slot = 0; slot < LANES / 2; slot++) begin
        `SAME(gmsk_difference[slot]);
      end
    end
    for (int state = 0; state < 16; state++) begin
      `SAME(path[state]);
      `SAME(path_next[state]);
      `SAME(gmsk_decision[state]);
      `SAME(gmsk_margin[state]);
    end
    for (int state = 0; state < 8; state++) begin
      `SAME(psk_decision[state]);
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        `SAME(psk_margin[state][bit_index]);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      `SAME(g_lane[lane].operand_select);
    end
  end

`ifdef STEP_GROUP
  // ONE STEP
  // From a free state, the first cycle holds both copies alike except for one
  // data group whose valid bit is low, and the second cycle must pass every
  // comparison. Changing the unused groups one at a time then keeps the
  // copies equal wherever they are compared.
  always_comb begin
    if (!started) begin
      if (`STEP_GROUP == 0) begin
        assume (!bm_valid);
      end else begin
        for (int b = 0; b < 4; b++) begin
          assume (other_data[b] == bm_data[b]);
        end
      end

      if (`STEP_GROUP == 1) begin
        assume (!gold_adder.input_valid[0]);
      end else begin
        for (int b = 0; b < 4; b++) begin
          assume (gold_adder.input_data[b] == gate_adder.input_data[b]);
        end
      end

      if (`STEP_GROUP == 2) begin
        assume (!gold_adder.sum_valid);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          assume (gold_adder.sum_data[lane] == gate_adder.sum_data[lane]);
        end
      end

      if (`STEP_GROUP == 3) begin
        assume (!gold.add_valid);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          assume (gold.candidate[lane] == gate.candidate[lane]);
        end
      end

      if (`STEP_GROUP == 4) begin
        assume (!gold.compare_valid);
      end else begin
        for (int slot = 0; slot < LANES / 8; slot++) begin
          assume (gold.winner[slot] == gate.winner[slot]);
          for (int bit_index = 0; bit_index < 3; bit_index++) begin
            assume (gold.set_min[slot][bit_index][0] == gate.set_min[slot][bit_index][0]);
            assume (gold.set_min[slot][bit_index][1] == gate.set_min[slot][bit_index][1]);
          end
        end
      end

      if (`STEP_GROUP == 5) begin
        assume (!gold.gmsk_valid);
      end else begin
        for (int slot = 0; slot < LANES / 2; slot++) begin
          assume (gold.gmsk_difference[slot] == gate.gmsk_difference[slot]);
        end
      end
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    if (started) begin
      assert (surv_dec[0] == surv_dec[1]);
      assert (step_done[0] == step_done[1]);
      assert (capture[0] == capture[1]);
      for (int w = 0; w < 4; w++) begin
        assert (survivor_word[0][w] == survivor_word[1][w]);
      end
      assert (path_zero[0] == path_zero[1]);
      assert (path_eight[0] == path_eight[1]);
    end
  end

endmodule
