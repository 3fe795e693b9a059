// Branch partition of Redonda-EQ, one per receive antenna.
module eq_branch (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out,
  input  logic [31:0]                          rx_data,
  input  logic                                 rx_valid,
  output logic                                 rx_ready,
  output logic                                 est_ts_valid,
  output logic [7:0]                           est_ts_number,
  output logic                                 est_ts_bad,
  output logic [2:0]                           cfg_code0,
  output logic [2:0]                           cfg_code1,
  output logic [7:0]                           cfg_bias,
  input  logic                                 bst_release,
  input  logic                                 bst_start,
  input  logic                                 bst_carrier,
  input  logic [2:0]                           cfg_code,
  output logic                                 est_res_valid,
  output logic [redonda_pkg::RESIDUAL_WIDTH-1:0] est_res_gmsk,
  output logic [redonda_pkg::RESIDUAL_WIDTH-1:0] est_res_psk,
  input  logic                                 bst_decide,
  input  logic                                 bst_mod,
  output logic                                 est_ready,
  input  logic                                 bst_seg_start,
  input  logic                                 bst_seg,
  input  logic                                 surv_valid,
  input  logic [23:0]                          surv_dec,
  output logic                                 bm_valid,
  output logic [redonda_pkg::BM_BUS_WIDTH-1:0] bm_data
);

  import redonda_pkg::*;

  // SIZING CHECK
  if (METRIC_UNITS != 8 && METRIC_UNITS != 12 && METRIC_UNITS != 16) begin : g_metric_units_check
    $fatal(1, "METRIC_UNITS is %0d, but the 8-cycle loop allows only 8, 12 or 16", METRIC_UNITS);
  end

  // RESET RETIMING
  logic reset_n;

  reset_sync #(
    .STAGES(1)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reset_n)
  );

  // SCAN
  // Chains are stitched by the flow, so the ports are only placeholders here.
  assign scan_out = 4'b0000;

  // INPUT REGISTERS
  logic        release_q;
  logic        start_q;
  logic        decide_q;
  logic        seg_start_q;
  logic        surv_valid_q;
  logic        carrier_q;
  logic [2:0]  code_q;
  logic        mod_q;
  logic        seg_q;
  logic [23:0] surv_dec_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_q <= 1'b0;
      start_q <= 1'b0;
      decide_q <= 1'b0;
      seg_start_q <= 1'b0;
      surv_valid_q <= 1'b0;
    end else begin
      release_q <= bst_release;
      start_q <= bst_start;
      decide_q <= bst_decide;
      seg_start_q <= bst_seg_start;
      surv_valid_q <= surv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bst_start) begin
      carrier_q <= bst_carrier;
      code_q <= cfg_code;
    end
    if (bst_decide) begin
      mod_q <= bst_mod;
    end
    if (bst_seg_start) begin
      seg_q <= bst_seg;
    end
    if (surv_valid) begin
      surv_dec_q <= surv_dec;
    end
  end

  // INTAKE
  logic        sample_valid;
  logic [31:0] sample_word;
  logic [7:0]  sample_symbol;
  logic        sample_half;
  logic        oldest_half;

  branch_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .release_request(release_q),
    .sample_valid(sample_valid),
    .sample_word(sample_word),
    .sample_symbol(sample_symbol),
    .sample_half(sample_half),
    .oldest_half(oldest_half),
    .est_ts_valid(est_ts_valid),
    .est_ts_number(est_ts_number),
    .est_ts_bad(est_ts_bad),
    .cfg_code0(cfg_code0),
    .cfg_code1(cfg_code1),
    .cfg_bias(cfg_bias)
  );

  // DEROTATOR
  logic        write_valid;
  logic [63:0] write_data;
  logic [7:0]  write_address;
  logic        write_half;

  branch_derotator u_derotator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_word(sample_word),
    .sample_symbol(sample_symbol),
    .sample_half(sample_half),
    .word_valid(write_valid),
    .word_data(write_data),
    .word_address(write_address),
    .word_half(write_half)
  );

  // SAMPLE BUFFER
  logic        estimator_read_valid;
  logic [7:0]  estimator_read_address;
  logic        generator_read_valid;
  logic [7:0]  generator_read_address;
  logic [63:0] read_data;

  branch_sample_buffer u_sample_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_address(write_address),
    .write_data(write_data),
    .read_valid(estimator_read_valid | generator_read_valid),
    .read_half(oldest_half),
    .read_address(estimator_read_valid ? estimator_read_address : generator_read_address),
    .read_data(read_data)
  );

  // ESTIMATOR
  logic [4:0][15:0] taps_gmsk;
  logic [4:0][15:0] taps_psk;

  branch_estimator u_estimator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(start_q),
    .carrier(carrier_q),
    .code(code_q),
    .read_valid(estimator_read_valid),
    .read_address(estimator_read_address),
    .read_data(read_data),
    .taps_gmsk(taps_gmsk),
    .taps_psk(taps_psk),
    .est_res_valid(est_res_valid),
    .est_res_gmsk(est_res_gmsk),
    .est_res_psk(est_res_psk)
  );

  // TABLE BUILDER
  logic                  table_done;
  logic [4:0][7:0][17:0] psk_table;
  logic [31:0][21:0]     gmsk_table;

  branch_table_builder u_table_builder (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .decide(decide_q),
    .psk(mod_q),
    .taps_gmsk(taps_gmsk),
    .taps_psk(taps_psk),
    .table_done(table_done),
    .psk_table(psk_table),
    .gmsk_table(gmsk_table)
  );

  // METRIC GENERATOR
  logic             unit_enable;
  logic [7:0][19:0] partial_table;
  logic [7:0][21:0] feedback_table;

  branch_metric_generator u_metric_generator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(start_q),
    .carrier(carrier_q),
    .code(code_q),
    .decide(decide_q),
    .decide_psk(mod_q),
    .table_done(table_done),
    .psk_table(psk_table),
    .seg_start(seg_start_q),
    .seg(seg_q),
    .surv_valid(surv_valid_q),
    .surv_dec(surv_dec_q),
    .read_valid(generator_read_valid),
    .read_address(generator_read_address),
    .read_data(read_data),
    .unit_enable(unit_enable),
    .partial_table(partial_table),
    .feedback_table(feedback_table),
    .est_ready(est_ready),
    .bm_valid(bm_valid)
  );

  // METRIC UNITS
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  for (genvar unit = 0; unit < METRIC_UNITS; unit++) begin : g_unit
    branch_metric_unit #(
      .UNIT(unit)
    ) u_metric_unit (
      .clk(clk),
      .datapath_clk(unit_clk),
      .reset_n(reset_n),
      .surv_valid(surv_valid),
      .surv_dec(surv_dec[6*(unit%4) +: 6]),
      .decide(bst_decide),
      .decide_psk(bst_mod),
      .partial_table(partial_table),
      .feedback_table(feedback_table),
      .symbol_table(psk_table[0]),
      .gmsk_table(gmsk_table),
      .metric(bm_data[2*METRIC_WIDTH*unit +: 2*METRIC_WIDTH])
    );
  end

endmodule
