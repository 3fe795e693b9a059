// Partition intake against its mutant: the close report is compared in the
// cycle that est_ts_valid marks, everything else in every cycle.
module intake_close_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        release_request
);

  // START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !reset_n);
    end
  end

  // COPIES
  logic        ready [2];
  logic        sample_valid [2];
  logic [31:0] sample_word [2];
  logic [7:0]  sample_symbol [2];
  logic        sample_half [2];
  logic        oldest_half [2];
  logic        ts_valid [2];
  logic [7:0]  ts_number [2];
  logic        ts_bad [2];
  logic [2:0]  code0 [2];
  logic [2:0]  code1 [2];
  logic [7:0]  bias [2];

  branch_intake gold (
    .clk(clk), .rst_n(rst_n), .reset_n(reset_n), .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(ready[0]),
    .release_request(release_request), .sample_valid(sample_valid[0]), .sample_word(sample_word[0]),
    .sample_symbol(sample_symbol[0]), .sample_half(sample_half[0]), .oldest_half(oldest_half[0]),
    .est_ts_valid(ts_valid[0]), .est_ts_number(ts_number[0]), .est_ts_bad(ts_bad[0]), .cfg_code0(code0[0]),
    .cfg_code1(code1[0]), .cfg_bias(bias[0])
  );

  branch_intake_mutant gate (
    .clk(clk), .rst_n(rst_n), .reset_n(reset_n), .rx_data(rx_data), .rx_valid(rx_valid), .rx_ready(ready[1]),
    .release_request(release_request), .sample_valid(sample_valid[1]), .sample_word(sample_word[1]),
    .sample_symbol(sample_symbol[1]), .sample_half(sample_half[1]), .oldest_half(oldest_half[1]),
    .est_ts_valid(ts_valid[1]), .est_ts_number(ts_number[1]), .est_ts_bad(ts_bad[1]), .cfg_code0(code0[1]),
    .cfg_code1(code1[1]), .cfg_bias(bias[1])
  );

  // OUTPUTS
  always_comb begin
    if (started) begin
      assert (ready[0] == ready[1]);
      assert (sample_valid[0] == sample_valid[1]);
      assert (sample_word[0] == sample_word[1]);
      assert (sample_symbol[0] == sample_symbol[1]);
      assert (sample_half[0] == sample_half[1]);
      assert (oldest_half[0] == oldest_half[1]);
      assert (ts_valid[0] == ts_valid[1]);
      if (ts_valid[0]) begin
        assert (ts_number[0] == ts_number[1]);
        assert (ts_bad[0] == ts_bad[1]);
        assert (code0[0] == code0[1]);
        assert (code1[0] == code1[1]);
        assert (bias[0] == bias[1]);
      end
    end
  end

endmodule
