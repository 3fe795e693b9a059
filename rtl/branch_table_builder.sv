// Metric tables of the chosen modulation, built from its channel taps.
module branch_table_builder (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  decide,
  input  logic                  psk,
  input  logic [4:0][15:0]      taps_gmsk,
  input  logic [4:0][15:0]      taps_psk,
  output logic                  table_done,
  output logic [4:0][7:0][17:0] psk_table,
  output logic [31:0][21:0]     gmsk_table
);

  // 8PSK takes one tap a cycle (rows 0 to 4), GMSK four sums a cycle
  // (groups 0 to 7), both through a two-stage pipeline.
  localparam int PSK_ROWS = 5;
  localparam int GMSK_GROUPS = 8;

  // SEQUENCE
  logic       busy_q;
  logic       psk_q;
  logic [2:0] row_q;
  logic       last_row;
  logic       stage1_valid;
  logic       stage1_last;
  logic       stage2_valid;
  logic       stage2_last;
  logic       gated_clk;

  assign last_row = row_q == (psk_q ? 3'(PSK_ROWS - 1) : 3'(GMSK_GROUPS - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      psk_q <= 1'b0;
      row_q <= 3'd0;
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (decide) begin
        busy_q <= 1'b1;
        psk_q <= psk;
        row_q <= 3'd0;
      end else if (busy_q) begin
        row_q <= row_q + 3'd1;
        if (last_row) begin
          busy_q <= 1'b0;
        end
      end
      stage1_valid <= busy_q;
      stage1_last <= busy_q && last_row;
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_valid && stage1_last;
      table_done <= stage2_valid && stage2_last;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(busy_q | stage1_valid | stage2_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // STAGE 1
  // hI + hQ and hI - hQ of the 8PSK tap, and the GMSK sums S(T) of one group
  logic [15:0]        tap_word;
  logic signed [7:0]  tap_i;
  logic signed [7:0]  tap_q;
  logic [2:0]         stage1_row;
  logic signed [7:0]  stage1_tap_i;
  logic signed [7:0]  stage1_tap_q;
  logic signed [8:0]  stage1_sum;
  logic signed [8:0]  stage1_difference;
  logic [3:0][10:0]   stage1_gmsk_i;
  logic [3:0][10:0]   stage1_gmsk_q;
  logic [3:0][10:0]   low_i;
  logic [3:0][10:0]   low_q;

  assign tap_word = row_q < 3'(PSK_ROWS) ? taps_psk[row_q] : 16'd0;
  assign tap_i = tap_word[7:0];
  assign tap_q = tap_word[15:8];

  // S(T) = sum of v(s(n - i)) h(i), with T bit 0 = s(n-4), bit 1 = s(n),
  // bit 2 = s(n-1), bit 3 = s(n-2) and bit 4 = s(n-3)
  function automatic logic signed [10:0] signed_tap(input logic [7:0] value, input logic negate);
    return negate ? -11'($signed(value)) : 11'($signed(value));
  endfunction

  for (genvar low = 0; low < 4; low++) begin : g_gmsk_low
    assign low_i[low] = signed_tap(taps_gmsk[4][7:0], low[0]) + signed_tap(taps_gmsk[0][7:0], low[1]);
    assign low_q[low] = signed_tap(taps_gmsk[4][15:8], low[0]) + signed_tap(taps_gmsk[0][15:8], low[1]);
  end

  always_ff @(posedge gated_clk) begin
    stage1_row <= row_q;
    stage1_tap_i <= tap_i;
    stage1_tap_q <= tap_q;
    stage1_sum <= 9'(tap_i) + 9'(tap_q);
    stage1_difference <= 9'(tap_i) - 9'(tap_q);
    for (int low = 0; low < 4; low++) begin
      stage1_gmsk_i[low] <= signed_tap(taps_gmsk[1][7:0], row_q[0]) + signed_tap(taps_gmsk[2][7:0], row_q[1]) + signed_tap(taps_gmsk[3][7:0], row_q[2]) + $signed(low_i[low]);
      stage1_gmsk_q[low] <= signed_tap(taps_gmsk[1][15:8], row_q[0]) + signed_tap(taps_gmsk[2][15:8], row_q[1]) + signed_tap(taps_gmsk[3][15:8], row_q[2]) + $signed(low_q[low]);
    end
  end

  // STAGE 2
  // u = 181 (hI + hQ) and v = 181 (hI - hQ) give every odd-m product
  logic [2:0]         stage2_row;
  logic signed [7:0]  stage2_tap_i;
  logic signed [7:0]  stage2_tap_q;
  logic signed [16:0] stage2_u;
  logic signed [16:0] stage2_v;
  logic [3:0][10:0]   stage2_gmsk_i;
  logic [3:0][10:0]   stage2_gmsk_q;

  always_ff @(posedge gated_clk) begin
    stage2_row <= stage1_row;
    stage2_tap_i <= stage1_tap_i;
    stage2_tap_q <= stage1_tap_q;
    stage2_u <= 17'(stage1_sum) * 17'sd181;
    stage2_v <= 17'(stage1_difference) * 17'sd181;
    stage2_gmsk_i <= stage1_gmsk_i;
    stage2_gmsk_q <= stage1_gmsk_q;
  end

  // TABLE WRITE
  // (x + 128) >> 8 rounds a product, (128 - x) >> 8 its negation
  function automatic logic [8:0] round_up(input logic signed [16:0] product);
    logic signed [17:0] sum;
    sum = 18'(product) + 18'sd128;
    return 9'(sum >>> 8);
  endfunction

  function automatic logic [8:0] round_down(input logic signed [16:0] product);
    logic signed [17:0] sum;
    sum = 18'sd128 - 18'(product);
    return 9'(sum >>> 8);
  endfunction

  logic [7:0][17:0] row_products;
  logic [8:0]       plus_i;
  logic [8:0]       plus_q;
  logic [8:0]       minus_i;
  logic [8:0]       minus_q;

  assign plus_i = 9'(stage2_tap_i);
  assign plus_q = 9'(stage2_tap_q);
  assign minus_i = 9'(-stage2_tap_i);
  assign minus_q = 9'(-stage2_tap_q);

  // hc(k, m) = h c(m), Q in the high half
  assign row_products[0] = {plus_q, plus_i};
  assign row_products[1] = {round_up(stage2_u), round_up(stage2_v)};
  assign row_products[2] = {plus_i, minus_q};
  assign row_products[3] = {round_up(stage2_v), round_down(stage2_u)};
  assign row_products[4] = {minus_q, minus_i};
  assign row_products[5] = {round_down(stage2_u), round_down(stage2_v)};
  assign row_products[6] = {minus_i, plus_q};
  assign row_products[7] = {round_down(stage2_v), round_up(stage2_u)};

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      if (psk_q) begin
        for (int row = 0; row < 5; row++) begin
          if (stage2_row == 3'(row)) begin
            psk_table[row] <= row_products;
          end
        end
      end else begin
        for (int group = 0; group < 8; group++) begin
          if (stage2_row == 3'(group)) begin
            for (int low = 0; low < 4; low++) begin
              gmsk_table[4*group + low] <= {stage2_gmsk_q[low], stage2_gmsk_i[low]};
            end
          end
        end
      end
    end
  end

endmodule
