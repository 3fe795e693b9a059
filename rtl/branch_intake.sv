// Sample stream intake with control-word parser and timeslot bookkeeping.
module branch_intake
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        release_request,
  output logic        sample_valid,
  output logic [31:0] sample_word,
  output logic [7:0]  sample_symbol,
  output logic        sample_half,
  output logic        oldest_half,
  output logic        est_ts_valid,
  output logic [7:0]  est_ts_number,
  output logic        est_ts_bad,
  output logic [2:0]  cfg_code0,
  output logic [2:0]  cfg_code1,
  output logic [7:0]  cfg_bias
);

  // The close report waits for the last write of its timeslot to reach the
  // SRAM request register, so this matches the derotator latency.
  localparam int CLOSE_DELAY = 2;

  // INPUT REGISTER
  logic        head_valid;
  logic [31:0] head_word;
  logic        skid_valid;
  logic [31:0] skid_word;
  logic        ready_q;
  logic        accept;
  logic        consume;
  logic        skid_next;

  assign accept = rx_valid & ready_q;
  assign rx_ready = ready_q;
  assign skid_next = !consume && (skid_valid || accept && head_valid);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= consume ? skid_valid || accept : head_valid || accept;
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      head_word <= skid_valid ? skid_word : rx_data;
    end else if (accept && !head_valid) begin
      head_word <= rx_data;
    end
    if (accept && head_valid && !consume) begin
      skid_word <= rx_data;
    end
  end

  // The ready register is cleared by the partition pin, whose release comes
  // one edge before the retimed reset. Ready then rises at the edge where the
  // intake leaves reset, and a word offered in the first cycle is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_next;
    end
  end

  // WORD DECODE
  logic is_control;
  logic is_marker;
  logic is_config;

  assign is_control = head_word[7:0] == 8'h80;
  assign is_marker = is_control && head_word[15:8] == 8'h00;
  assign is_config = is_control && head_word[15:8] == 8'h01;

  // TIMESLOT STATE
  logic       open_q;
  logic       fill_half_q;
  logic       oldest_q;
  logic [1:0] full_q;
  logic [7:0] count_q;
  logic [7:0] number_q;
  logic [2:0] code0_q;
  logic [2:0] code1_q;
  logic [7:0] bias_q;
  logic       target_half;
  logic       marker_close;
  logic       marker_open;
  logic       overflow_close;
  logic       close;
  logic       release_oldest;

  assign target_half = open_q ? !fill_half_q : fill_half_q;
  assign marker_close = head_valid && is_marker && open_q;
  assign marker_open = head_valid && is_marker && !full_q[target_half];
  assign overflow_close = sample_valid && count_q == 8'd255;
  assign close = marker_close || overflow_close;
  assign consume = head_valid && (!is_marker || marker_open);
  assign release_oldest = release_request && full_q[oldest_q];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open_q <= 1'b0;
      fill_half_q <= 1'b0;
      oldest_q <= 1'b0;
      full_q <= 2'b00;
      count_q <= 8'd0;
      number_q <= 8'd0;
      code0_q <= 3'd0;
      code1_q <= 3'd0;
      bias_q <= 8'd0;
    end else begin
      if (release_oldest) begin
        full_q[oldest_q] <= 1'b0;
        oldest_q <= !oldest_q;
      end

      if (close) begin
        full_q[fill_half_q] <= 1'b1;
        open_q <= 1'b0;
      end

      if (marker_open) begin
        open_q <= 1'b1;
        fill_half_q <= target_half;
        count_q <= 8'd0;
        number_q <= head_word[23:16];
      end else if (close) begin
        fill_half_q <= !fill_half_q;
      end else if (sample_valid) begin
        count_q <= count_q + 8'd1;
      end

      if (head_valid && is_config) begin
        case (head_word[23:16])
          8'd0: code0_q <= head_word[26:24];
          8'd1: code1_q <= head_word[26:24];
          8'd2: bias_q <= head_word[31:24];
          default: ;
        endcase
      end
    end
  end

  assign oldest_half = oldest_q;

  // SAMPLE OUT
  assign sample_valid = head_valid && !is_control && open_q;
  assign sample_symbol = count_q;
  assign sample_half = fill_half_q;
  assign sample_word[7:0] = head_word[7:0];
  assign sample_word[15:8] = head_word[15:8] == 8'h80 ? 8'h81 : head_word[15:8];
  assign sample_word[23:16] = head_word[23:16] == 8'h80 ? 8'h81 : head_word[23:16];
  assign sample_word[31:24] = head_word[31:24] == 8'h80 ? 8'h81 : head_word[31:24];

  // CLOSE REPORT
  logic [CLOSE_DELAY-1:0] close_valid_pipe;
  logic [22:0]            close_info_pipe [CLOSE_DELAY];
  logic [22:0]            close_info;

  assign close_info = {
    marker_close && count_q < 8'(MIN_TIMESLOT_WORDS) || overflow_close,
    number_q,
    code0_q,
    code1_q,
    bias_q
  };

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      close_valid_pipe <= '0;
      est_ts_valid <= 1'b0;
    end else begin
      close_valid_pipe <= {close_valid_pipe[CLOSE_DELAY-2:0], close};
      est_ts_valid <= close_valid_pipe[CLOSE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    close_info_pipe[0] <= close_info;
    for (int stage = 1; stage < CLOSE_DELAY; stage++) begin
      close_info_pipe[stage] <= close_info_pipe[stage-1];
    end
    if (close_valid_pipe[CLOSE_DELAY-1]) begin
      {est_ts_bad, est_ts_number, cfg_code0, cfg_code1, cfg_bias} <= close_info_pipe[CLOSE_DELAY-1];
    end
  end

endmodule
