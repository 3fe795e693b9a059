// The partition's own input registers against a mutant copy. Every unit
// inside is cut out, and the copies share each unit's outputs, so the miter
// compares the inputs that each unit reads. With STALE_STEP the second copy
// also sees step pulses while its reset pin is low.
`ifndef GATE_BRANCH
`define GATE_BRANCH eq_branch_mutant
`endif

module partition_input_miter
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        bst_release,
  input  logic        bst_start,
  input  logic        bst_carrier,
  input  logic [2:0]  cfg_code,
  input  logic        bst_decide,
  input  logic        bst_mod,
  input  logic        bst_seg_start,
  input  logic        bst_seg,
  input  logic        surv_valid,
  input  logic [23:0] surv_dec,
  input  logic        stale_step
);

  // START
  // Reset is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // TOP RESET
  // The top's own logic leaves reset through this twin of the partition's
  // retiming register.
  logic rst_top_n;

  reset_sync #(.STAGES(1)) u_reset_retime (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(rst_top_n));

  // BURST ORDER
  // The sequencer writes cfg_code only with bst_start, and its reset clears
  // it, so cfg_code holds from one bst_start to the next. A segment starts
  // only in a burst, after the burst's bst_start.
  logic [2:0] cfg_code_q;
  logic       armed;

  always_ff @(posedge clk) begin
    cfg_code_q <= cfg_code;
    armed <= rst_top_n && (armed || bst_start);
  end

  always_comb begin
    if (started && rst_top_n && !bst_start) begin
      assume (cfg_code == cfg_code_q);
    end
    if (bst_seg_start) begin
      assume (armed);
    end
  end

  // COPIES
  logic gate_surv_valid;

`ifdef STALE_STEP
  assign gate_surv_valid = surv_valid || !rst_n && stale_step;
`else
  assign gate_surv_valid = surv_valid;
`endif

  eq_branch gold (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(), .est_ts_valid(), .est_ts_number(), .est_ts_bad(),
    .cfg_code0(), .cfg_code1(), .cfg_bias(), .bst_release(bst_release), .bst_start(bst_start),
    .bst_carrier(bst_carrier), .cfg_code(cfg_code), .est_res_valid(), .est_res_gmsk(), .est_res_psk(),
    .bst_decide(bst_decide), .bst_mod(bst_mod), .est_ready(), .bst_seg_start(bst_seg_start), .bst_seg(bst_seg),
    .surv_valid(surv_valid), .surv_dec(surv_dec), .bm_valid(), .bm_data()
  );

  `GATE_BRANCH gate (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(), .est_ts_valid(), .est_ts_number(), .est_ts_bad(),
    .cfg_code0(), .cfg_code1(), .cfg_bias(), .bst_release(bst_release), .bst_start(bst_start),
    .bst_carrier(bst_carrier), .cfg_code(cfg_code), .est_res_valid(), .est_res_gmsk(), .est_res_psk(),
    .bst_decide(bst_decide), .bst_mod(bst_mod), .est_ready(), .bst_seg_start(bst_seg_start), .bst_seg(bst_seg),
    .surv_valid(gate_surv_valid), .surv_dec(surv_dec), .bm_valid(), .bm_data()
  );

  // UNIT INPUTS
  // The estimator reads code_q only with start, as its training register's
  // load, and the metric generator only with seg_start, through the known
  // symbols (proofs partition_estimator_code and partition_generator_code).
  // The metric generator reads surv_dec_q only with surv_valid_q (proof
  // partition_generator_decision).
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  always_comb begin
    `SAME(reset_n);
    `SAME(release_q);
    `SAME(start_q);
    `SAME(decide_q);
    `SAME(seg_start_q);
    `SAME(surv_valid_q);
    `SAME(carrier_q);
    `SAME(mod_q);
    `SAME(seg_q);
`ifndef STALE_STEP
    `SAME(surv_dec_q);
`else
    if (gold.surv_valid_q) begin
      `SAME(surv_dec_q);
    end
`endif
`ifndef STALE_STEP
    if (gold.start_q || gold.seg_start_q) begin
      `SAME(code_q);
    end

    // code_q against the pins
    if (started) begin
      assert (gate.code_q == cfg_code_q);
      if (armed) begin
        assert (gold.code_q == gate.code_q);
      end
      if (gold.start_q || gold.seg_start_q) begin
        assert (armed);
      end
    end
`else
    `SAME(code_q);
`endif
  end

endmodule
