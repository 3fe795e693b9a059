// Shared sizes and constants of Redonda-EQ.
package redonda_pkg;

  // SIZING
  localparam int METRIC_UNITS = 8;
  localparam int LANES = 2 * METRIC_UNITS;
  localparam int PSK_BATCHES = (64 + LANES - 1) / LANES;
  localparam int GMSK_BATCHES = (32 + LANES - 1) / LANES;

  // WIDTHS
  localparam int METRIC_WIDTH = 18;
  localparam int SUM_WIDTH = 20;
  localparam int PATH_WIDTH = 24;
  localparam int RESIDUAL_WIDTH = 25;
  localparam int BM_BUS_WIDTH = LANES * METRIC_WIDTH;

  // BURST LAYOUT
  localparam int MIN_TIMESLOT_WORDS = 148;
  localparam int MIDAMBLE_FIRST = 61;
  localparam int SEGMENT0_FIRST_STEP = 3;
  localparam int SEGMENT1_FIRST_STEP = 87;
  localparam int LAST_STEP = 147;

  // TRAINING SEQUENCES, bit i is b(i)
  function automatic logic [25:0] training_sequence(input logic [2:0] code);
    case (code)
      3'd0: return 26'b11101001000100001110100100;
      3'd1: return 26'b11101101000111101110110100;
      3'd2: return 26'b01110000100101110111000010;
      3'd3: return 26'b01111000100010110111100010;
      3'd4: return 26'b11010110000010011101011000;
      3'd5: return 26'b01011100100000110101110010;
      3'd6: return 26'b11111001010001101111100101;
      default: return 26'b00111101110100100011110111;
    endcase
  endfunction

endpackage
