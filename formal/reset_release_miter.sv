// The partition with its reset retiming bypassed, taking one edge with the
// pin high while the top is still in reset. Every register that the retimed
// reset clears must still hold its reset value after that edge, so the
// bypassed partition is then in the state of one whose retiming register
// held it in reset for the edge.
`ifndef GATE_BRANCH
`define GATE_BRANCH eq_branch_mutant
`endif

module reset_release_miter (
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

  import redonda_pkg::*;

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

  // RELEASE CYCLE
  // In the first cycle with the pin high, the top's own logic has not yet
  // taken an edge out of reset, in functional mode through its twin
  // retiming register and in test mode because the pin has just risen. Its
  // valid and pulse outputs are therefore low.
  logic pin_q;
  logic pin_qq;
  logic release_cycle;

  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    pin_qq <= pin_q;
  end

  assign release_cycle = rst_n && !pin_q;

  always_comb begin
    if (started && release_cycle) begin
      assume (!rx_valid && !bst_release && !bst_start && !bst_decide && !bst_seg_start && !surv_valid);
    end
  end

  // PARTITION
  // test_mode reaches only the reset synchronizer's bypass, so a partition
  // whose bypass condition is inverted behaves as this one with test_mode
  // high when the pin is low, and the other way round.
  `GATE_BRANCH dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b1), .scan_en(1'b0), .scan_in(4'd0), .scan_out(),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(), .est_ts_valid(), .est_ts_number(), .est_ts_bad(),
    .cfg_code0(), .cfg_code1(), .cfg_bias(), .bst_release(bst_release), .bst_start(bst_start),
    .bst_carrier(bst_carrier), .cfg_code(cfg_code), .est_res_valid(), .est_res_gmsk(), .est_res_psk(),
    .bst_decide(bst_decide), .bst_mod(bst_mod), .est_ready(), .bst_seg_start(bst_seg_start), .bst_seg(bst_seg),
    .surv_valid(surv_valid), .surv_dec(surv_dec), .bm_valid(), .bm_data()
  );

  // RESET VALUES
  // After the edge of the release cycle. The intake's ready register is
  // cleared by the pin itself and is left out.
  always_comb begin
    if (started && pin_q && !pin_qq) begin
      assert (!dut.release_q && !dut.start_q && !dut.decide_q && !dut.seg_start_q && !dut.surv_valid_q);

      assert (!dut.u_intake.head_valid && !dut.u_intake.skid_valid);
      assert (!dut.u_intake.open_q && !dut.u_intake.fill_half_q && !dut.u_intake.oldest_q);
      assert (dut.u_intake.full_q == 2'b00 && dut.u_intake.count_q == 8'd0 && dut.u_intake.number_q == 8'd0);
      assert (dut.u_intake.code0_q == 3'd0 && dut.u_intake.code1_q == 3'd0 && dut.u_intake.bias_q == 8'd0);
      assert (dut.u_intake.close_valid_pipe == '0 && !dut.u_intake.est_ts_valid);

      assert (!dut.u_derotator.stage1_valid && !dut.u_derotator.stage2_valid);

      assert (dut.u_sample_buffer.enable_q == 2'b00 && dut.u_sample_buffer.write_q == 2'b00);
      assert (dut.u_sample_buffer.capture_q == 2'b00 && !dut.u_sample_buffer.select_q);

      assert (!dut.u_estimator.busy_q && dut.u_estimator.cycle_q == 6'd0 && dut.u_estimator.tag_valid == '0);
      assert (!dut.u_estimator.sample_valid && !dut.u_estimator.taps_load);
      assert (!dut.u_estimator.error_valid && !dut.u_estimator.error_last);
      assert (!dut.u_estimator.square_valid && !dut.u_estimator.square_last);
      assert (!dut.u_estimator.energy_done && !dut.u_estimator.est_res_valid);

      assert (!dut.u_table_builder.busy_q && !dut.u_table_builder.psk_q && dut.u_table_builder.row_q == 3'd0);
      assert (!dut.u_table_builder.stage1_valid && !dut.u_table_builder.stage1_last);
      assert (!dut.u_table_builder.stage2_valid && !dut.u_table_builder.stage2_last);
      assert (!dut.u_table_builder.table_done);

      assert (!dut.u_metric_generator.fetching_q && dut.u_metric_generator.fetch_address_q == 8'd0);
      assert (dut.u_metric_generator.pending_q == 3'd0 && dut.u_metric_generator.stored_q == 3'd0);
      assert (dut.u_metric_generator.return_q == '0);
      assert (dut.u_metric_generator.write_pointer_q == 2'd0 && dut.u_metric_generator.read_pointer_q == 2'd0);
      assert (!dut.u_metric_generator.priming_q && !dut.u_metric_generator.table_ready_q);
      assert (!dut.u_metric_generator.est_ready);
      assert (!dut.u_metric_generator.batching_q && dut.u_metric_generator.batch_q == 2'd0);
      assert (!dut.u_metric_generator.issue_q && !dut.u_metric_generator.bm_valid);
    end
  end

  for (genvar unit = 0; unit < METRIC_UNITS; unit++) begin : g_unit
    always_comb begin
      if (started && pin_q && !pin_qq) begin
        assert (dut.g_unit[unit].u_metric_unit.psk_select_q == '0);
        assert (dut.g_unit[unit].u_metric_unit.gmsk_select_q == '0);
        assert (!dut.g_unit[unit].u_metric_unit.g_lane[0].active);
        assert (!dut.g_unit[unit].u_metric_unit.g_lane[1].active);
      end
    end
  end

endmodule
