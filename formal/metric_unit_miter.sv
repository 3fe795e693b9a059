// The eight metric units of a partition against their mutants, wired as in
// the partition, with the pins and the generator's tables as free inputs.
// A metric register is loaded from magnitude_q alone, through logic that the
// change does not reach, so the units are compared at magnitude_q. With
// PARTIAL_USE the second copy sees other partial sums outside the batch
// cycles of a step instead, with STALE_STEP step pulses while its reset is
// low, and with UNIT_CLOCK its datapath clock in every cycle.
`ifndef GATE_UNIT
`define GATE_UNIT branch_metric_unit_mutant
`endif

module metric_unit_miter
  import redonda_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  unit_enable,
  input  logic                  surv_valid,
  input  logic [23:0]           surv_dec,
  input  logic                  decide,
  input  logic                  decide_psk,
  input  logic [7:0][19:0]      partial_table,
  input  logic [7:0][19:0]      other_partial,
  input  logic [7:0][21:0]      feedback_table,
  input  logic [7:0][17:0]      symbol_table,
  input  logic [31:0][21:0]     gmsk_table,
  input  logic                  stale_step
);

  // START
  // Reset is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // DECISION PINS
  // The top's ACS loads its decision register only at an edge where the
  // sequencer raises surv_valid, and its reset is asserted with the
  // partition's, so surv_dec changes only with a step pulse or in reset.
  logic [23:0] surv_dec_q;
  logic        loaded;

  always_ff @(posedge clk) begin
    surv_dec_q <= surv_dec;
    loaded <= reset_n && (loaded || surv_valid);
  end

  always_comb begin
    if (started && reset_n && !surv_valid) begin
      assume (surv_dec == surv_dec_q);
    end
  end

  // BATCH CYCLES
  // A step pulse at the pins gives batches in the four cycles after it for
  // 8PSK and the two after it for GMSK. The interface sends bst_decide only
  // while the partition is idle, so never during a step.
  logic [3:0]       step_history;
  logic             in_step;
  logic [7:0][19:0] gate_partial;

  always_ff @(posedge clk) begin
    step_history <= reset_n ? {step_history[2:0], surv_valid} : 4'd0;
  end

  always_comb begin
    if (decide) begin
      assume (!surv_valid && step_history == 4'd0);
    end
  end

  assign in_step = step_history[1:0] != 2'd0 || g_unit[0].gold.psk_q && step_history[3:2] != 2'd0;

`ifdef PARTIAL_USE
  assign gate_partial = in_step ? partial_table : other_partial;
`else
  assign gate_partial = partial_table;
`endif

  // STALE STEP
  // A pulse in reset loads a batch term at the next edge, but active is
  // cleared by the same reset and keeps it out of the magnitude.
  logic gate_surv_valid;
  logic reset_q;

`ifdef STALE_STEP
  assign gate_surv_valid = surv_valid || !reset_n && stale_step;
`else
  assign gate_surv_valid = surv_valid;
`endif

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // COPIES
  logic unit_clk;
  logic gate_clk;
  logic enabled_q;

  clock_gate u_unit_gate (.clk(clk), .enable(unit_enable), .scan_en(1'b0), .gated_clk(unit_clk));

`ifdef UNIT_CLOCK
  clock_gate u_gate_gate (.clk(clk), .enable(1'b1), .scan_en(1'b0), .gated_clk(gate_clk));
`else
  assign gate_clk = unit_clk;
`endif

  always_ff @(posedge clk) begin
    enabled_q <= unit_enable;
  end

  for (genvar unit = 0; unit < METRIC_UNITS; unit++) begin : g_unit
    branch_metric_unit #(.UNIT(unit)) gold (
      .clk(clk), .datapath_clk(unit_clk), .reset_n(reset_n), .surv_valid(surv_valid),
      .surv_dec(surv_dec[6*(unit%4) +: 6]), .decide(decide), .decide_psk(decide_psk),
      .partial_table(partial_table), .feedback_table(feedback_table), .symbol_table(symbol_table),
      .gmsk_table(gmsk_table), .metric()
    );

    `GATE_UNIT #(.UNIT(unit)) gate (
      .clk(clk), .datapath_clk(gate_clk), .reset_n(reset_n), .surv_valid(gate_surv_valid),
      .surv_dec(surv_dec[6*(unit%4) +: 6]), .decide(decide), .decide_psk(decide_psk),
      .partial_table(gate_partial), .feedback_table(feedback_table), .symbol_table(symbol_table),
      .gmsk_table(gmsk_table), .metric()
    );

    // STATE
    // The decisions are equal once a step has loaded them after reset, and
    // every other register always is.
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

    always_comb begin
      `SAME(psk_q);
      `SAME(psk_select_q);
      `SAME(gmsk_select_q);
`ifdef STALE_STEP
      if (reset_q) begin
`else
      if (1'b1) begin
`endif
        `SAME(g_lane[0].term);
        `SAME(g_lane[1].term);
      end
      `SAME(g_lane[0].active);
      `SAME(g_lane[1].active);
`ifdef UNIT_CLOCK
      // The first copy loads magnitude_q only at an enabled edge.
      if (started && enabled_q) begin
        assert (gold.g_lane[0].magnitude_q == gate.g_lane[0].magnitude_q);
        assert (gold.g_lane[1].magnitude_q == gate.g_lane[1].magnitude_q);
      end
`else
      `SAME(g_lane[0].magnitude_q);
      `SAME(g_lane[1].magnitude_q);
`endif
`ifdef PARTIAL_USE
      if (1'b1) begin
`else
      if (loaded) begin
`endif
        `SAME(g_lane[0].g_part[0].decision_q);
        `SAME(g_lane[0].g_part[1].decision_q);
        `SAME(g_lane[1].g_part[0].decision_q);
        `SAME(g_lane[1].g_part[1].decision_q);
      end
      if (started) begin
        if (loaded) begin
          assert (gold.g_lane[0].g_part[0].decision_q == surv_dec_q[6*(unit%4) +: 3]);
          assert (gold.g_lane[1].g_part[0].decision_q == surv_dec_q[6*(unit%4) + 3 +: 3]);
        end
        if (!loaded) begin
          assert (gold.psk_select_q == '0 && gold.gmsk_select_q == '0);
          assert (!gold.g_lane[0].active && !gold.g_lane[1].active);
        end
      end
    end
  end

endmodule
