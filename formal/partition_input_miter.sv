// The partition's own input registers against a mutant copy. Every unit
// inside is cut out, and the copies share each unit's outputs, so the miter
// compares the inputs that each unit reads.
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
  input  logic [23:0] surv_dec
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
  eq_branch gold (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(), .est_ts_valid(), .est_ts_number(), .est_ts_bad(),
    .cfg_code0(), .cfg_code1(), .cfg_bias(), .bst_release(bst_release), .bst_start(bst_start),
    .bst_carrier(bst_carrier), .cfg_code(cfg_code), .est_res_valid(), .est_res_gmsk(), .est_res_psk(),
    .bst_decide(bst_decide), .bst_mod(bst_mod), .est_ready(), .bst_seg_start(bst_seg_start), .bst_seg(bst_seg),
    .surv_valid(surv_valid), .surv_dec(surv_dec), .bm_valid(), .bm_data()
  );

  eq_branch_mutant gate (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(), .est_ts_valid(), .est_ts_number(), .est_ts_bad(),
    .cfg_code0(), .cfg_code1(), .cfg_bias(), .bst_release(bst_release), .bst_start(bst_start),
    .bst_carrier(bst_carrier), .cfg_code(cfg_code), .est_res_valid(), .est_res_gmsk(), .est_res_psk(),
    .bst_decide(bst_decide), .bst_mod(bst_mod), .est_ready(), .bst_seg_start(bst_seg_start), .bst_seg(bst_seg),
    .surv_valid(surv_valid), .surv_dec(surv_dec), .bm_valid(), .bm_data()
  );

  // UNIT INPUTS
  // The estimator reads code_q only with start, as its training register's
  // load, and the metric generator only with seg_start, through the known
  // symbols (proofs partition_estimator_code and partition_generator_code).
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
    `SAME(surv_dec_q);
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
  end

endmodule
