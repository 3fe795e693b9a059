// Derotation of both carriers under the GMSK and the 8PSK hypothesis.
module branch_derotator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_word,
  input  logic [7:0]  sample_symbol,
  input  logic        sample_half,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_address,
  output logic        word_half
);

  // CLOCK GATE
  logic stage1_valid;
  logic stage2_valid;
  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(sample_valid | stage1_valid),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ROTATION COEFFICIENTS
  // 181 cos(2 pi k / 16) and 181 sin(2 pi k / 16) for k = 3n mod 16
  logic [3:0]        phase;
  logic signed [8:0] cosine;
  logic signed [8:0] sine;

  assign phase = 4'(sample_symbol[3:0] * 4'd3);

  always_comb begin
    case (phase)
      4'd0:  cosine = 9'sd181;
      4'd1:  cosine = 9'sd167;
      4'd2:  cosine = 9'sd128;
      4'd3:  cosine = 9'sd69;
      4'd4:  cosine = 9'sd0;
      4'd5:  cosine = -9'sd69;
      4'd6:  cosine = -9'sd128;
      4'd7:  cosine = -9'sd167;
      4'd8:  cosine = -9'sd181;
      4'd9:  cosine = -9'sd167;
      4'd10: cosine = -9'sd128;
      4'd11: cosine = -9'sd69;
      4'd12: cosine = 9'sd0;
      4'd13: cosine = 9'sd69;
      4'd14: cosine = 9'sd128;
      default: cosine = 9'sd167;
    endcase
  end

  always_comb begin
    case (phase)
      4'd0:  sine = 9'sd0;
      4'd1:  sine = 9'sd69;
      4'd2:  sine = 9'sd128;
      4'd3:  sine = 9'sd167;
      4'd4:  sine = 9'sd181;
      4'd5:  sine = 9'sd167;
      4'd6:  sine = 9'sd128;
      4'd7:  sine = 9'sd69;
      4'd8:  sine = 9'sd0;
      4'd9:  sine = -9'sd69;
      4'd10: sine = -9'sd128;
      4'd11: sine = -9'sd167;
      4'd12: sine = -9'sd181;
      4'd13: sine = -9'sd167;
      4'd14: sine = -9'sd128;
      default: sine = -9'sd69;
    endcase
  end

  // GMSK ROTATION
  // r j^-n, exact in 8 bits because the intake never passes -128
  logic [1:0][15:0] gmsk_rotated;

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_gmsk
    logic [7:0] in_i;
    logic [7:0] in_q;

    assign in_i = sample_word[16*carrier +: 8];
    assign in_q = sample_word[16*carrier+8 +: 8];

    always_comb begin
      case (sample_symbol[1:0])
        2'd0: gmsk_rotated[carrier] = {in_q, in_i};
        2'd1: gmsk_rotated[carrier] = {8'(-in_i), in_q};
        2'd2: gmsk_rotated[carrier] = {8'(-in_q), 8'(-in_i)};
        default: gmsk_rotated[carrier] = {in_i, 8'(-in_q)};
      endcase
    end
  end

  // STAGE 1
  logic [31:0]       stage1_word;
  logic signed [8:0] stage1_cosine;
  logic signed [8:0] stage1_sine;
  logic [1:0][15:0]  stage1_gmsk;
  logic [7:0]        stage1_address;
  logic              stage1_half;

  always_ff @(posedge gated_clk) begin
    stage1_word <= sample_word;
    stage1_cosine <= cosine;
    stage1_sine <= sine;
    stage1_gmsk <= gmsk_rotated;
    stage1_address <= sample_symbol;
    stage1_half <= sample_half;
  end

  // 8PSK PRODUCTS
  logic signed [1:0][17:0] sum_i;
  logic signed [1:0][17:0] sum_q;

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_psk
    logic signed [7:0] in_i;
    logic signed [7:0] in_q;

    assign in_i = stage1_word[16*carrier +: 8];
    assign in_q = stage1_word[16*carrier+8 +: 8];
    assign sum_i[carrier] = in_i * stage1_cosine + in_q * stage1_sine + 18'sd128;
    assign sum_q[carrier] = in_q * stage1_cosine - in_i * stage1_sine + 18'sd128;
  end

  // STAGE 2
  logic signed [1:0][17:0] stage2_sum_i;
  logic signed [1:0][17:0] stage2_sum_q;
  logic [1:0][15:0]        stage2_gmsk;
  logic [7:0]              stage2_address;
  logic                    stage2_half;

  always_ff @(posedge gated_clk) begin
    stage2_sum_i <= sum_i;
    stage2_sum_q <= sum_q;
    stage2_gmsk <= stage1_gmsk;
    stage2_address <= stage1_address;
    stage2_half <= stage1_half;
  end

  // ROUND AND LIMIT
  function automatic logic [7:0] limit(input logic signed [17:0] sum);
    logic signed [9:0] shifted;
    shifted = 10'(sum >>> 8);
    if (shifted > 10'sd127) begin
      return 8'd127;
    end else if (shifted < -10'sd127) begin
      return 8'h81;
    end
    return shifted[7:0];
  endfunction

  assign word_valid = stage2_valid;
  assign word_address = stage2_address;
  assign word_half = stage2_half;
  assign word_data = {
    limit(stage2_sum_q[1]),
    limit(stage2_sum_i[1]),
    stage2_gmsk[1],
    limit(stage2_sum_q[0]),
    limit(stage2_sum_i[0]),
    stage2_gmsk[0]
  };

endmodule
