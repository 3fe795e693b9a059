// Traceback of both trellis segments into soft values.
module traceback_unit
  import redonda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  psk,
  input  logic [25:0]           training,
  input  logic                  segment_written,
  input  logic                  written_segment,
  input  logic [PATH_WIDTH-1:0] path_zero,
  input  logic [PATH_WIDTH-1:0] path_eight,
  output logic                  read_enable,
  output logic                  read_segment,
  output logic [7:0]            read_address,
  input  logic [31:0]           read_data [2],
  output logic                  write_valid,
  output logic [7:0]            write_address,
  output logic [17:0]           write_data,
  output logic                  burst_done
);

  typedef logic [PATH_WIDTH-1:0] path_t;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    READ
  } phase_t;

  // PENDING SEGMENTS
  logic [1:0] pending;
  logic       start;
  logic       start_segment;
  phase_t     phase;

  assign start = phase == IDLE && pending != '0;
  assign start_segment = ~pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (segment_written && written_segment == 1'(s)) begin
          pending[s] <= 1'b1;
        end else if (start && start_segment == 1'(s)) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // START VALUES
  logic [7:0] top_step;
  logic [7:0] bottom_step;
  logic [7:0] first_step;
  logic [2:0] step_words;
  logic [3:0] start_state;

  assign step_words = psk ? 3'd4 : 3'd3;

  always_comb begin
    first_step = start_segment ? 8'(SEGMENT1_FIRST_STEP) : 8'(SEGMENT0_FIRST_STEP);
    if (psk) begin
      top_step = start_segment ? 8'd147 : 8'd63;
      bottom_step = start_segment ? 8'd88 : 8'd4;
      start_state = start_segment ? 4'd0 : {1'b0, training[2], 2'b00};
    end else begin
      top_step = start_segment ? 8'd147 : 8'd64;
      bottom_step = start_segment ? 8'd91 : 8'd7;
      start_state = {training[0], training[1], training[2], training[3]};
    end
  end

  // READ ISSUE
  logic       issued_valid;
  logic [1:0] issued_word;
  logic [7:0] issued_step;
  logic       issued_last;
  logic       data_valid;
  logic [1:0] data_word;
  logic [7:0] data_step;
  logic       data_last;
  logic       consume_last;

  logic       active_segment;
  logic [7:0] read_step;
  logic [7:0] read_base;
  logic [1:0] read_word;
  logic [7:0] end_step;
  logic       read_last;
  path_t      path_difference;

  assign read_last = read_step == end_step && read_word == 2'(step_words - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      read_enable <= 1'b0;
      active_segment <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            active_segment <= start_segment;
            phase <= (!psk && start_segment) ? PREPARE : READ;
            read_enable <= psk || !start_segment;
          end
        end
        PREPARE: begin
          phase <= READ;
          read_enable <= 1'b1;
        end
        READ: begin
          if (read_enable && read_last) begin
            read_enable <= 1'b0;
          end
          if (!read_enable && consume_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_step <= top_step;
      read_word <= '0;
      end_step <= bottom_step;
      read_base <= 8'(step_words) * (top_step - first_step);
      read_address <= 8'(step_words) * (top_step - first_step);
      read_segment <= start_segment;
      path_difference <= path_eight - path_zero;
    end else if (read_enable) begin
      if (read_word == 2'(step_words - 1)) begin
        read_word <= '0;
        read_step <= read_step - 1'b1;
        read_base <= read_base - 8'(step_words);
        read_address <= read_base - 8'(step_words);
      end else begin
        read_word <= read_word + 1'b1;
        read_address <= read_address + 1'b1;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issued_valid <= read_enable;
      data_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_word <= read_word;
    issued_step <= read_step;
    issued_last <= read_last;
    data_word <= issued_word;
    data_step <= issued_step;
    data_last <= issued_last;
  end

  assign consume_last = data_valid && data_last;

  // TRACE
  logic [31:0] word;
  logic [3:0]  state;
  logic [2:0]  predecessor;
  logic [3:0]  psk_margin [2];
  logic [31:0] gmsk_low [2];
  logic [95:0] gmsk_word;
  logic [2:0]  psk_current;
  logic [3:0]  psk_last_margin;
  logic        gmsk_bit;
  logic [4:0]  gmsk_margin;
  logic [2:0]  bits;
  path_t       path_magnitude;
  logic [4:0]  path_margin;

  assign word = read_data[active_segment];
  assign psk_current = word[3*state[2:0] +: 3];
  assign psk_last_margin = word[4*state[2:0] +: 4];
  assign gmsk_word = {word, gmsk_low[1], gmsk_low[0]};
  assign gmsk_bit = gmsk_low[0][{1'b0, state}];
  assign gmsk_margin = gmsk_word[16 + 5*state +: 5];
  // Bits d(3i+2), d(3i+1), d(3i) of the decided symbol (3GPP TS 45.004, Table 1)
  always_comb begin
    case (predecessor)
      3'd0: bits = 3'b111;
      3'd1: bits = 3'b110;
      3'd2: bits = 3'b010;
      3'd3: bits = 3'b000;
      3'd4: bits = 3'b100;
      3'd5: bits = 3'b101;
      3'd6: bits = 3'b001;
      default: bits = 3'b011;
    endcase
  end
  assign path_magnitude = path_difference[PATH_WIDTH-1] ? -path_difference : path_difference;
  assign path_margin = (path_magnitude[PATH_WIDTH-1:13] != '0) ? 5'd31 : path_magnitude[12:8];

  // Soft value of a bit, negative for a one
  function automatic logic [5:0] signed_soft(logic one, logic [4:0] magnitude);
    return one ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      state <= start_state;
    end else if (phase == PREPARE) begin
      state <= path_difference[PATH_WIDTH-1] ? 4'd8 : 4'd0;
    end else if (data_valid) begin
      if (psk) begin
        case (data_word)
          2'd0: predecessor <= psk_current;
          2'd1: psk_margin[0] <= psk_last_margin;
          2'd2: psk_margin[1] <= psk_last_margin;
          default: state <= {1'b0, predecessor};
        endcase
      end else begin
        case (data_word)
          2'd0: gmsk_low[0] <= word;
          2'd1: gmsk_low[1] <= word;
          default: state <= {gmsk_bit, state[3:1]};
        endcase
      end
    end
  end

  // SOFT WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      burst_done <= 1'b0;
      if (phase == PREPARE) begin
        write_valid <= 1'b1;
      end else if (data_valid && psk && data_word == 2'd3) begin
        write_valid <= data_step >= 8'd4 && data_step <= 8'd61
                    || data_step >= 8'd88 && data_step <= 8'd145;
        burst_done <= data_last && active_segment;
      end else if (data_valid && !psk && data_word == 2'd2) begin
        write_valid <= 1'b1;
        burst_done <= data_last && active_segment;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      write_address <= 8'd144;
      write_data <= {12'd0, signed_soft(path_difference[PATH_WIDTH-1], path_margin)};
    end else if (data_valid && psk && data_word == 2'd3) begin
      write_address <= data_step - 1'b1;
      write_data <= {signed_soft(bits[2], {psk_last_margin, 1'b0}),
                     signed_soft(bits[1], {psk_margin[1], 1'b0}),
                     signed_soft(bits[0], {psk_margin[0], 1'b0})};
    end else if (data_valid && !psk && data_word == 2'd2) begin
      write_address <= data_step - 8'd4;
      write_data <= {12'd0, signed_soft(gmsk_bit, gmsk_margin)};
    end
  end

endmodule
