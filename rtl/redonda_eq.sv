// Four-branch GSM/EDGE uplink equalizer, top level.
module redonda_eq
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] rx0_data,
  input  logic        rx0_valid,
  output logic        rx0_ready,
  input  logic [31:0] rx1_data,
  input  logic        rx1_valid,
  output logic        rx1_ready,
  input  logic [31:0] rx2_data,
  input  logic        rx2_valid,
  output logic        rx2_ready,
  input  logic [31:0] rx3_data,
  input  logic        rx3_valid,
  output logic        rx3_ready,
  output logic [23:0] soft_data,
  output logic        soft_valid,
  input  logic        soft_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // SIZING CHECK
  if (METRIC_UNITS != 8 && METRIC_UNITS != 12 && METRIC_UNITS != 16) begin : g_units_check
    $error("METRIC_UNITS must be 8, 12 or 16");
  end

  // RESET
  // The synchronizer output feeds the partitions, which retime it once more;
  // the top retimes it in a twin register so all logic leaves reset together.
  logic rst_sync_n;
  logic rst_top_n;

  reset_sync #(.STAGES(2)) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  reset_sync #(.STAGES(1)) u_reset_retime (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_top_n)
  );

  // WEST STREAM SLICES
  logic [31:0] port_data [4];
  logic [3:0]  port_valid;
  logic [3:0]  port_ready;
  logic [31:0] west_data [4];
  logic [3:0]  west_valid;
  logic [3:0]  west_ready;

  assign port_data[0] = rx0_data;
  assign port_data[1] = rx1_data;
  assign port_data[2] = rx2_data;
  assign port_data[3] = rx3_data;
  assign port_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx0_ready = port_ready[0];
  assign rx1_ready = port_ready[1];
  assign rx2_ready = port_ready[2];
  assign rx3_ready = port_ready[3];

  for (genvar b = 0; b < 4; b++) begin : g_west
    stream_slice #(.WIDTH(32)) u_slice (
      .clk(clk),
      .rst_n(rst_top_n),
      .in_data(port_data[b]),
      .in_valid(port_valid[b]),
      .in_ready(port_ready[b]),
      .out_data(west_data[b]),
      .out_valid(west_valid[b]),
      .out_ready(west_ready[b])
    );
  end

  // EAST STREAM SLICES
  // Streams 1 and 3 cross the band to the east partitions through one more slice.
  logic [31:0] rx_data [4];
  logic [3:0]  rx_valid;
  logic [3:0]  rx_ready;

  assign rx_data[0] = west_data[0];
  assign rx_valid[0] = west_valid[0];
  assign west_ready[0] = rx_ready[0];
  assign rx_data[2] = west_data[2];
  assign rx_valid[2] = west_valid[2];
  assign west_ready[2] = rx_ready[2];

  for (genvar b = 1; b < 4; b += 2) begin : g_east
    stream_slice #(.WIDTH(32)) u_slice (
      .clk(clk),
      .rst_n(rst_top_n),
      .in_data(west_data[b]),
      .in_valid(west_valid[b]),
      .in_ready(west_ready[b]),
      .out_data(rx_data[b]),
      .out_valid(rx_valid[b]),
      .out_ready(rx_ready[b])
    );
  end

  // PARTITION SIGNALS
  logic [3:0]              est_ts_valid;
  logic [7:0]              est_ts_number [4];
  logic [3:0]              est_ts_bad;
  logic [2:0]              cfg_code0 [4];
  logic [2:0]              cfg_code1 [4];
  logic [7:0]              cfg_bias [4];
  logic [3:0]              est_res_valid;
  logic [RESIDUAL_WIDTH-1:0] est_res_gmsk [4];
  logic [RESIDUAL_WIDTH-1:0] est_res_psk [4];
  logic [3:0]              est_ready;
  logic [3:0]              bm_valid;
  logic [BM_BUS_WIDTH-1:0] bm_data [4];

  logic [3:0]  bst_release;
  logic        bst_start;
  logic        bst_carrier;
  logic [2:0]  cfg_code;
  logic        bst_decide;
  logic        bst_mod;
  logic        bst_seg_start;
  logic        bst_seg;
  logic        surv_valid;
  logic [23:0] surv_dec;

  // PARTITIONS
  eq_branch u_branch0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .rx_data(rx_data[0]),
    .rx_valid(rx_valid[0]),
    .rx_ready(rx_ready[0]),
    .est_ts_valid(est_ts_valid[0]),
    .est_ts_number(est_ts_number[0]),
    .est_ts_bad(est_ts_bad[0]),
    .cfg_code0(cfg_code0[0]),
    .cfg_code1(cfg_code1[0]),
    .cfg_bias(cfg_bias[0]),
    .bst_release(bst_release[0]),
    .bst_start(bst_start),
    .bst_carrier(bst_carrier),
    .cfg_code(cfg_code),
    .est_res_valid(est_res_valid[0]),
    .est_res_gmsk(est_res_gmsk[0]),
    .est_res_psk(est_res_psk[0]),
    .bst_decide(bst_decide),
    .bst_mod(bst_mod),
    .est_ready(est_ready[0]),
    .bst_seg_start(bst_seg_start),
    .bst_seg(bst_seg),
    .surv_valid(surv_valid),
    .surv_dec(surv_dec),
    .bm_valid(bm_valid[0]),
    .bm_data(bm_data[0])
  );

  eq_branch u_branch1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rx_data(rx_data[1]),
    .rx_valid(rx_valid[1]),
    .rx_ready(rx_ready[1]),
    .est_ts_valid(est_ts_valid[1]),
    .est_ts_number(est_ts_number[1]),
    .est_ts_bad(est_ts_bad[1]),
    .cfg_code0(cfg_code0[1]),
    .cfg_code1(cfg_code1[1]),
    .cfg_bias(cfg_bias[1]),
    .bst_release(bst_release[1]),
    .bst_start(bst_start),
    .bst_carrier(bst_carrier),
    .cfg_code(cfg_code),
    .est_res_valid(est_res_valid[1]),
    .est_res_gmsk(est_res_gmsk[1]),
    .est_res_psk(est_res_psk[1]),
    .bst_decide(bst_decide),
    .bst_mod(bst_mod),
    .est_ready(est_ready[1]),
    .bst_seg_start(bst_seg_start),
    .bst_seg(bst_seg),
    .surv_valid(surv_valid),
    .surv_dec(surv_dec),
    .bm_valid(bm_valid[1]),
    .bm_data(bm_data[1])
  );

  eq_branch u_branch2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .rx_data(rx_data[2]),
    .rx_valid(rx_valid[2]),
    .rx_ready(rx_ready[2]),
    .est_ts_valid(est_ts_valid[2]),
    .est_ts_number(est_ts_number[2]),
    .est_ts_bad(est_ts_bad[2]),
    .cfg_code0(cfg_code0[2]),
    .cfg_code1(cfg_code1[2]),
    .cfg_bias(cfg_bias[2]),
    .bst_release(bst_release[2]),
    .bst_start(bst_start),
    .bst_carrier(bst_carrier),
    .cfg_code(cfg_code),
    .est_res_valid(est_res_valid[2]),
    .est_res_gmsk(est_res_gmsk[2]),
    .est_res_psk(est_res_psk[2]),
    .bst_decide(bst_decide),
    .bst_mod(bst_mod),
    .est_ready(est_ready[2]),
    .bst_seg_start(bst_seg_start),
    .bst_seg(bst_seg),
    .surv_valid(surv_valid),
    .surv_dec(surv_dec),
    .bm_valid(bm_valid[2]),
    .bm_data(bm_data[2])
  );

  eq_branch u_branch3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .rx_data(rx_data[3]),
    .rx_valid(rx_valid[3]),
    .rx_ready(rx_ready[3]),
    .est_ts_valid(est_ts_valid[3]),
    .est_ts_number(est_ts_number[3]),
    .est_ts_bad(est_ts_bad[3]),
    .cfg_code0(cfg_code0[3]),
    .cfg_code1(cfg_code1[3]),
    .cfg_bias(cfg_bias[3]),
    .bst_release(bst_release[3]),
    .bst_start(bst_start),
    .bst_carrier(bst_carrier),
    .cfg_code(cfg_code),
    .est_res_valid(est_res_valid[3]),
    .est_res_gmsk(est_res_gmsk[3]),
    .est_res_psk(est_res_psk[3]),
    .bst_decide(bst_decide),
    .bst_mod(bst_mod),
    .est_ready(est_ready[3]),
    .bst_seg_start(bst_seg_start),
    .bst_seg(bst_seg),
    .surv_valid(surv_valid),
    .surv_dec(surv_dec),
    .bm_valid(bm_valid[3]),
    .bm_data(bm_data[3])
  );

  // Top scan chains are stitched by the flow.
  assign scan_out[19:16] = 4'd0;

  // CLOCK GATES
  // Every gate is held open while the top is in reset, so the gated
  // registers also see the reset at a clock edge. A simulation that starts
  // with the reset already low would otherwise never clear them.
  logic burst_active;
  logic soft_active;
  logic trellis_enable;
  logic soft_enable;

  assign trellis_enable = burst_active | ~rst_top_n;
  assign soft_enable = soft_active | ~rst_top_n;
  logic clk_detector;
  logic clk_adder;
  logic clk_acs;
  logic clk_survivor;
  logic clk_traceback;
  logic clk_soft;

  clock_gate u_gate_detector (
    .clk(clk),
    .enable(trellis_enable),
    .scan_en(scan_en),
    .gated_clk(clk_detector)
  );

  clock_gate u_gate_adder (
    .clk(clk),
    .enable(trellis_enable),
    .scan_en(scan_en),
    .gated_clk(clk_adder)
  );

  clock_gate u_gate_acs (
    .clk(clk),
    .enable(trellis_enable),
    .scan_en(scan_en),
    .gated_clk(clk_acs)
  );

  clock_gate u_gate_survivor (
    .clk(clk),
    .enable(trellis_enable),
    .scan_en(scan_en),
    .gated_clk(clk_survivor)
  );

  clock_gate u_gate_traceback (
    .clk(clk),
    .enable(trellis_enable),
    .scan_en(scan_en),
    .gated_clk(clk_traceback)
  );

  clock_gate u_gate_soft (
    .clk(clk),
    .enable(soft_enable),
    .scan_en(scan_en),
    .gated_clk(clk_soft)
  );

  // BURST SEQUENCER
  logic        decide;
  logic [7:0]  bias;
  logic        mod_valid;
  logic        mod_psk;
  logic        psk;
  logic [25:0] training;
  logic        segment_init;
  logic        segment;
  logic [3:0]  start_state;
  logic        issue;
  logic        issue_first;
  logic [2:0]  first_decision;
  logic        step_done;
  logic        burst_begin;
  logic        write_slot;
  logic        burst_carrier;
  logic [7:0]  burst_number;
  logic        burst_done;
  logic [1:0]  soft_busy;

  burst_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_top_n),
    .est_ts_valid(est_ts_valid),
    .est_ts_number(est_ts_number),
    .est_ts_bad(est_ts_bad),
    .cfg_code0(cfg_code0[0]),
    .cfg_code1(cfg_code1[0]),
    .cfg_bias(cfg_bias[0]),
    .est_res_valid(est_res_valid),
    .est_ready(est_ready),
    .bst_release(bst_release),
    .bst_start(bst_start),
    .bst_carrier(bst_carrier),
    .cfg_code(cfg_code),
    .bst_decide(bst_decide),
    .bst_mod(bst_mod),
    .bst_seg_start(bst_seg_start),
    .bst_seg(bst_seg),
    .surv_valid(surv_valid),
    .decide(decide),
    .bias(bias),
    .mod_valid(mod_valid),
    .mod_psk(mod_psk),
    .burst_active(burst_active),
    .psk(psk),
    .training(training),
    .segment_init(segment_init),
    .segment(segment),
    .start_state(start_state),
    .issue(issue),
    .issue_first(issue_first),
    .first_decision(first_decision),
    .step_done(step_done),
    .burst_begin(burst_begin),
    .write_slot(write_slot),
    .burst_carrier(burst_carrier),
    .burst_number(burst_number),
    .burst_done(burst_done),
    .soft_busy(soft_busy)
  );

  // MODULATION DETECTOR
  modulation_detector u_detector (
    .clk(clk_detector),
    .rst_n(rst_top_n),
    .residual_valid(est_res_valid),
    .residual_gmsk(est_res_gmsk),
    .residual_psk(est_res_psk),
    .decide(decide),
    .bias(bias),
    .mod_valid(mod_valid),
    .mod_psk(mod_psk)
  );

  // FOUR-BRANCH ADDER
  logic                 sum_valid;
  logic [SUM_WIDTH-1:0] sum_data [LANES];

  metric_adder u_adder (
    .clk(clk_adder),
    .rst_n(rst_top_n),
    .bm_valid(bm_valid),
    .bm_data(bm_data),
    .sum_valid(sum_valid),
    .sum_data(sum_data)
  );

  // ACS
  logic                  capture;
  logic [31:0]           survivor_word [4];
  logic [PATH_WIDTH-1:0] path_zero;
  logic [PATH_WIDTH-1:0] path_eight;

  acs_unit u_acs (
    .clk(clk_acs),
    .rst_n(rst_top_n),
    .psk(psk),
    .segment_init(segment_init),
    .start_state(start_state),
    .issue(issue),
    .issue_first(issue_first),
    .first_decision(first_decision),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .surv_dec(surv_dec),
    .step_done(step_done),
    .capture(capture),
    .survivor_word(survivor_word),
    .path_zero(path_zero),
    .path_eight(path_eight)
  );

  // SURVIVOR MEMORY
  logic        segment_written;
  logic        written_segment;
  logic        survivor_read;
  logic        survivor_read_segment;
  logic [7:0]  survivor_address;
  logic [31:0] survivor_data [2];

  survivor_memory u_survivor (
    .clk(clk_survivor),
    .rst_n(rst_top_n),
    .psk(psk),
    .segment_init(segment_init),
    .segment(segment),
    .capture(capture),
    .survivor_word(survivor_word),
    .segment_written(segment_written),
    .written_segment(written_segment),
    .read_enable(survivor_read),
    .read_segment(survivor_read_segment),
    .read_address(survivor_address),
    .read_data(survivor_data)
  );

  // TRACEBACK
  logic        soft_write;
  logic [7:0]  soft_address;
  logic [17:0] soft_value;

  traceback_unit u_traceback (
    .clk(clk_traceback),
    .rst_n(rst_top_n),
    .psk(psk),
    .training(training),
    .segment_written(segment_written),
    .written_segment(written_segment),
    .path_zero(path_zero),
    .path_eight(path_eight),
    .read_enable(survivor_read),
    .read_segment(survivor_read_segment),
    .read_address(survivor_address),
    .read_data(survivor_data),
    .write_valid(soft_write),
    .write_address(soft_address),
    .write_data(soft_value),
    .burst_done(burst_done)
  );

  // SOFT OUTPUT
  soft_output u_soft (
    .clk(clk_soft),
    .rst_n(rst_top_n),
    .burst_begin(burst_begin),
    .write_slot(write_slot),
    .burst_done(burst_done),
    .burst_carrier(burst_carrier),
    .burst_psk(psk),
    .burst_number(burst_number),
    .write_valid(soft_write),
    .write_address(soft_address),
    .write_data(soft_value),
    .busy(soft_busy),
    .active(soft_active),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready)
  );

endmodule
