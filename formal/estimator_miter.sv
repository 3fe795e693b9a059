// Channel estimator against its mutant, same inputs, from reset. With
// CODE_USE the second copy sees another training code outside its start
// cycle instead, and with READ_USE other read data outside the third cycle
// after each of its reads.
`ifdef CODE_USE
`define ACC_ALWAYS
`endif
`ifdef READ_USE
`define ACC_ALWAYS
`endif

`ifndef GATE_ESTIMATOR
`define GATE_ESTIMATOR branch_estimator_mutant
`endif

module estimator_miter
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        carrier,
  input  logic [2:0]  code,
  input  logic [2:0]  other_code,
  input  logic [63:0] read_data,
  input  logic [63:0] other_data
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

  logic [2:0] gate_code;

`ifdef CODE_USE
  assign gate_code = start ? code : other_code;
`else
  assign gate_code = code;
`endif

  logic [2:0]  taken;
  logic [63:0] gate_data;

  always_ff @(posedge clk) begin
    taken <= reset_n ? {taken[1:0], read_valid[0]} : 3'b000;
  end

`ifdef READ_USE
  assign gate_data = taken[2] ? read_data : other_data;
`else
  assign gate_data = read_data;
`endif

  `GATE_ESTIMATOR gate (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(gate_code),
    .read_valid(read_valid[1]), .read_address(read_address[1]), .read_data(gate_data),
    .taps_gmsk(taps_gmsk[1]), .taps_psk(taps_psk[1]), .est_res_valid(res_valid[1]),
    .est_res_gmsk(res_gmsk[1]), .est_res_psk(res_psk[1])
  );

  // IDLE RULE
  // The interface sends bst_start only while the partition is idle, so a
  // start never falls between another start and its est_res_valid.
  logic running = 1'b0;

  always_ff @(posedge clk) begin
    running <= reset_n && (start || running && !res_valid[0]);
  end

  always_comb begin
    if (start) begin
      assume (!running);
    end
    if (started && reset_n) begin
      assert (running == (gold.busy_q || res_valid[0]));
    end
  end

  // STATE
  // Both copies hold the same registers, apart from the accumulators once a
  // residual sample can have reached them, which is from cycle 27 of a run
  // until the next start clears them. The pipeline flags follow the cycle
  // count, which makes the comparison inductive.
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  function automatic logic read_at(input int cycle);
    return cycle >= 0 && cycle < 20 || cycle >= 22 && cycle < 44;
  endfunction

  function automatic logic residual_at(input int cycle);
    return cycle >= 22 && cycle < 44;
  endfunction

  function automatic logic [4:0] index_at(input int cycle);
    return cycle < 20 ? 5'(cycle) : 5'(cycle - 22);
  endfunction

  int cycle;
  logic busy;

  assign cycle = int'(gold.cycle_q);
  assign busy = gold.busy_q;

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
`ifdef READ_USE
    if (started) begin
      assert ((gold.tag_valid & ~taken) == 3'b000);
    end
    if (gold.sample_valid) begin
      `SAME(sample);
    end
`else
    `SAME(sample);
`endif
    `SAME(correlation_use);
    `SAME(correlation_negate);
    `SAME(residual_negate);
    `SAME(taps_load);
    `SAME(error_valid);
    `SAME(error_last);
    `SAME(square_valid);
    `SAME(square_last);
    `SAME(taps);
    `SAME(energy_done);
    `SAME(est_res_valid);
`ifdef ACC_ALWAYS
    if (1'b1) begin
`else
    if (busy && cycle <= 26) begin
`endif
      for (int tap = 0; tap < 5; tap++) begin
        `SAME(g_hypothesis[0].g_part[0].acc[tap]);
        `SAME(g_hypothesis[0].g_part[1].acc[tap]);
        `SAME(g_hypothesis[1].g_part[0].acc[tap]);
        `SAME(g_hypothesis[1].g_part[1].acc[tap]);
      end
    end

    // pipeline against the cycle count
    if (started) begin
      assert (!busy || cycle <= 50);
      for (int stage = 0; stage < 3; stage++) begin
        assert (gold.tag_valid[stage] == (busy && read_at(cycle - 1 - stage)));
        if (gold.tag_valid[stage]) begin
          assert (gold.tag_residual[stage] == residual_at(cycle - 1 - stage));
          assert (gold.tag_index[stage] == index_at(cycle - 1 - stage));
        end
      end
      assert (gold.sample_valid == (busy && read_at(cycle - 4)));
      if (gold.sample_valid) begin
        assert (gold.sample_residual == residual_at(cycle - 4));
        assert (gold.sample_index == index_at(cycle - 4));
      end
      assert (gold.taps_load == (busy && cycle == 24));
      assert (gold.error_valid == (busy && cycle >= 27 && cycle <= 48));
      assert (gold.error_last == (busy && cycle == 48));
      assert (gold.square_valid == (busy && cycle >= 28 && cycle <= 49));
      assert (gold.square_last == (busy && cycle == 49));
      assert (gold.energy_done == (busy && cycle == 50));
      assert (!gold.est_res_valid || !busy && cycle == 50);
    end
  end

  // OUTPUTS
  // The residual energies are compared through the registers that feed
  // them (taps, sample and the sign registers), since the logic after those
  // is alike in both copies. With READ_USE, sample is compared only while
  // sample_valid is high, because the energy takes the magnitude of a sample
  // only when sample_valid and sample_residual were both high.
  always_comb begin
    if (started) begin
      assert (read_valid[0] == read_valid[1]);
      assert (read_address[0] == read_address[1]);
      assert (taps_gmsk[0] == taps_gmsk[1]);
      assert (taps_psk[0] == taps_psk[1]);
      assert (res_valid[0] == res_valid[1]);
    end
  end

endmodule
