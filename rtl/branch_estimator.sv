// Channel estimate and residual energy under both modulation hypotheses.
module branch_estimator
  import redonda_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic                      carrier,
  input  logic [2:0]                code,
  output logic                      read_valid,
  output logic [7:0]                read_address,
  input  logic [63:0]               read_data,
  output logic [4:0][15:0]          taps_gmsk,
  output logic [4:0][15:0]          taps_psk,
  output logic                      est_res_valid,
  output logic [RESIDUAL_WIDTH-1:0] est_res_gmsk,
  output logic [RESIDUAL_WIDTH-1:0] est_res_psk
);

  // Correlation reads symbols 66 to 85 in cycles 0 to 19, the residual pass
  // reads symbols 65 to 86 in cycles 22 to 43, after the taps are ready.
  localparam int CORRELATION_WORDS = 16 + 4;
  localparam int RESIDUAL_FIRST = 22;
  localparam int RESIDUAL_WORDS = 22;
  localparam int READ_LATENCY = 3;

  // SCHEDULE
  logic       busy_q;
  logic [5:0] cycle_q;
  logic       carrier_q;
  logic [25:0] training;
  logic       residual_read;
  logic       correlation_read;
  logic       gated_clk;

  assign correlation_read = busy_q && cycle_q < 6'(CORRELATION_WORDS);
  assign residual_read = busy_q && cycle_q >= 6'(RESIDUAL_FIRST) && cycle_q < 6'(RESIDUAL_FIRST + RESIDUAL_WORDS);
  assign read_valid = correlation_read || residual_read;
  assign read_address = correlation_read ? 8'(cycle_q) + 8'd66 : 8'(cycle_q) + 8'(65 - RESIDUAL_FIRST);

  clock_gate u_gate (
    .clk(clk),
    .enable(busy_q | start),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // READ TAGS
  logic [READ_LATENCY-1:0]      tag_valid;
  logic [READ_LATENCY-1:0]      tag_residual;
  logic [4:0]                   tag_index [READ_LATENCY];
  logic                         done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      cycle_q <= 6'd0;
      tag_valid <= '0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        cycle_q <= 6'd0;
      end else if (done) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        cycle_q <= cycle_q + 6'd1;
      end
      tag_valid <= {tag_valid[READ_LATENCY-2:0], read_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      carrier_q <= carrier;
      training <= training_sequence(code);
    end
    tag_residual <= {tag_residual[READ_LATENCY-2:0], residual_read};
    tag_index[0] <= correlation_read ? 5'(cycle_q) : 5'(cycle_q - 6'(RESIDUAL_FIRST));
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      tag_index[stage] <= tag_index[stage-1];
    end
  end

  // SAMPLE REGISTER
  // index 0 is the GMSK rotation, 1 the 8PSK rotation
  logic             sample_valid;
  logic             sample_residual;
  logic [4:0]       sample_index;
  logic [1:0][15:0] sample;
  logic [4:0]       index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= tag_valid[READ_LATENCY-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_residual <= tag_residual[READ_LATENCY-1];
    sample_index <= tag_index[READ_LATENCY-1];
    sample <= carrier_q ? read_data[63:32] : read_data[31:0];
  end

  // TRAINING SIGNS
  // correlation: t(5 + index - k) while 0 <= index - k <= 15
  // residual: t(4 + index - k)
  logic [4:0] correlation_use;
  logic [4:0] correlation_negate;
  logic [4:0] residual_negate;

  assign index = tag_index[READ_LATENCY-1];

  for (genvar tap = 0; tap < 5; tap++) begin : g_sign
    always_ff @(posedge gated_clk) begin
      correlation_use[tap] <= index >= 5'(tap) && index <= 5'(tap + 15);
      correlation_negate[tap] <= training[5'd5 + index - 5'(tap)];
      residual_negate[tap] <= training[5'd4 + index - 5'(tap)];
    end
  end

  // TAP LOAD
  logic taps_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taps_load <= 1'b0;
    end else begin
      taps_load <= sample_valid && !sample_residual && sample_index == 5'(CORRELATION_WORDS - 1);
    end
  end

  // PIPELINE FLAGS
  logic error_valid;
  logic error_last;
  logic square_valid;
  logic square_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
      error_last <= 1'b0;
      square_valid <= 1'b0;
      square_last <= 1'b0;
    end else begin
      error_valid <= sample_valid && sample_residual;
      error_last <= sample_valid && sample_residual && sample_index == 5'(RESIDUAL_WORDS - 1);
      square_valid <= error_valid;
      square_last <= error_last;
    end
  end

  // HYPOTHESES
  // index 0 is the GMSK rotation, 1 the 8PSK rotation
  logic [1:0][4:0][15:0] taps;
  logic [1:0][20:0]      square_q;

  // x^2 as the sum of x(i) 2^2i and x(i) x(j) 2^(i+j+1) for i < j
  function automatic logic [20:0] square_row(input logic [9:0] value, input int row);
    logic [20:0] wide;
    wide = 21'(value);
    return value[row] ? ((wide >> (row + 1)) << (2 * row + 2)) | (21'd1 << (2 * row)) : 21'd0;
  endfunction

  function automatic logic [20:0] sum_of_squares(input logic [9:0] first, input logic [9:0] second);
    logic [20:0] total;
    total = 21'd0;
    for (int row = 0; row < 10; row++) begin
      total = total + square_row(first, row) + square_row(second, row);
    end
    return total;
  endfunction

  for (genvar hypothesis = 0; hypothesis < 2; hypothesis++) begin : g_hypothesis
    logic [1:0][9:0] magnitude_q;

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [7:0]  value;
      logic signed [11:0] acc [5];
      logic [4:0][10:0]   kept;
      logic [4:0][10:0]   flipped;
      logic signed [10:0] error;
      logic signed [10:0] negated;

      assign value = sample[hypothesis][8*part +: 8];

      // correlation, acc(k) collects y(66 + i + k) t(5 + i) for i = 0 to 15
      for (genvar tap = 0; tap < 5; tap++) begin : g_tap
        logic [11:0] addend;

        assign addend = correlation_negate[tap] ? ~12'(value) : 12'(value);

        always_ff @(posedge gated_clk) begin
          if (start) begin
            acc[tap] <= 12'sd0;
          end else if (sample_valid && !sample_residual && correlation_use[tap]) begin
            acc[tap] <= acc[tap] + $signed(addend) + 12'(correlation_negate[tap]);
          end
        end

        // h(k) = (acc(k) + 8) >> 4, which lies in -127 to 127
        always_ff @(posedge gated_clk) begin
          if (taps_load) begin
            taps[hypothesis][tap][8*part +: 8] <= 8'((acc[tap] + 12'sd8) >>> 4);
          end
        end

        // t = +1 subtracts h as ~h + 1, t = -1 adds it
        assign kept[tap] = residual_negate[tap] ? 11'($signed(taps[hypothesis][tap][8*part +: 8])) : ~11'($signed(taps[hypothesis][tap][8*part +: 8]));
        assign flipped[tap] = ~kept[tap];
      end

      // residual, e(n) = y(n) - sum of h(k) t(n - 61 - k) with n = 65 + index,
      // and -e(n) beside it so that the magnitude needs no second carry chain
      assign error = 11'(value) + $signed(kept[0]) + $signed(kept[1]) + $signed(kept[2]) + $signed(kept[3]) + $signed(kept[4])
                   + 11'(5 - $countones(residual_negate));
      assign negated = ~11'(value) + $signed(flipped[0]) + $signed(flipped[1]) + $signed(flipped[2]) + $signed(flipped[3]) + $signed(flipped[4])
                     + 11'(1 + $countones(residual_negate));

      always_ff @(posedge gated_clk) begin
        magnitude_q[part] <= error < 0 ? negated[9:0] : error[9:0];
      end
    end

    // squares
    always_ff @(posedge gated_clk) begin
      square_q[hypothesis] <= sum_of_squares(magnitude_q[0], magnitude_q[1]);
    end
  end

  assign taps_gmsk = taps[0];
  assign taps_psk = taps[1];

  // ENERGY
  logic [1:0][RESIDUAL_WIDTH-1:0] energy;
  logic                      energy_done;

  always_ff @(posedge gated_clk) begin
    for (int hypothesis = 0; hypothesis < 2; hypothesis++) begin
      if (start) begin
        energy[hypothesis] <= '0;
      end else if (square_valid) begin
        energy[hypothesis] <= energy[hypothesis] + RESIDUAL_WIDTH'(square_q[hypothesis]);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      energy_done <= 1'b0;
    end else begin
      energy_done <= square_valid && square_last;
    end
  end

  assign done = energy_done;

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      est_res_valid <= 1'b0;
    end else begin
      est_res_valid <= energy_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (energy_done) begin
      est_res_gmsk <= energy[0];
      est_res_psk <= energy[1];
    end
  end

endmodule
