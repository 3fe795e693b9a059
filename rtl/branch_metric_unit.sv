// Two lanes of squared-distance branch metrics.
module branch_metric_unit
  import redonda_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                      clk,
  input  logic [1:0]                batch,
  input  logic                      psk,
  input  logic [5:0]                decision,     // D(k) of both lanes
  input  logic [7:0][19:0]          partial_table,
  input  logic [7:0][21:0]          feedback_table,
  input  logic [7:0][17:0]          symbol_table,
  input  logic [31:0][21:0]         gmsk_table,
  output logic [2*METRIC_WIDTH-1:0] metric
);

  // SQUARES
  // x^2 is the sum of x(i) 2^2i and x(i) x(j) 2^(i+j+1) for i < j, which
  // halves the partial products of a plain multiplier.
  function automatic logic [21:0] square_rows(input logic [10:0] value, input int row);
    logic [21:0] wide;
    wide = 22'(value);
    return value[row] ? ((wide >> (row + 1)) << (2 * row + 2)) | (22'd1 << (2 * row)) : 22'd0;
  endfunction

  function automatic logic [21:0] sum_of_squares(input logic [10:0] first, input logic [10:0] second);
    logic [21:0] total;
    total = 22'd0;
    for (int row = 0; row < 11; row++) begin
      total = total + square_rows(first, row) + square_rows(second, row);
    end
    return total;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // Lane L always serves predecessor k = L mod 8, because a batch spans
    // a multiple of eight transitions.
    localparam int LANE = 2 * UNIT + lane;
    localparam int STATE = LANE % 8;

    // BATCH TERMS
    logic [PSK_BATCHES-1:0][21:0] psk_term;
    logic [PSK_BATCHES-1:0][21:0] gmsk_term;
    logic [PSK_BATCHES-1:0]       psk_active;
    logic [PSK_BATCHES-1:0]       gmsk_active;

    for (genvar index = 0; index < PSK_BATCHES; index++) begin : g_batch
      localparam int TRANSITION = LANES * index + LANE;

      if (TRANSITION < 64) begin : g_psk
        assign psk_term[index] = {
          11'($signed(symbol_table[TRANSITION / 8][17:9])),
          11'($signed(symbol_table[TRANSITION / 8][8:0]))
        };
        assign psk_active[index] = 1'b1;
      end else begin : g_psk_idle
        assign psk_term[index] = '0;
        assign psk_active[index] = 1'b0;
      end

      if (TRANSITION < 32) begin : g_gmsk
        assign gmsk_term[index] = gmsk_table[TRANSITION];
        assign gmsk_active[index] = 1'b1;
      end else begin : g_gmsk_idle
        assign gmsk_term[index] = '0;
        assign gmsk_active[index] = 1'b0;
      end
    end

    // SELECT AND SUBTRACT
    // e = W(k) - B(D(k)) - y, with its magnitude taken from whichever of
    // the two differences is not negative
    logic [21:0]        term;
    logic               active;
    logic [21:0]        feedback;
    logic [1:0][10:0]   magnitude;
    logic [1:0][10:0]   magnitude_q;

    assign term = psk ? psk_term[batch] : gmsk_term[batch];
    assign active = psk ? psk_active[batch] : gmsk_active[batch];
    assign feedback = feedback_table[decision[3*lane +: 3]];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [11:0] difference;
      logic signed [11:0] negated;

      assign difference = 12'($signed(partial_table[STATE][10*part +: 10]))
                        - 12'($signed(feedback[11*part +: 11]))
                        - 12'($signed(term[11*part +: 11]));
      assign negated = 12'($signed(feedback[11*part +: 11]))
                     + 12'($signed(term[11*part +: 11]))
                     - 12'($signed(partial_table[STATE][10*part +: 10]));
      assign magnitude[part] = !active ? 11'd0 : difference < 0 ? negated[10:0] : difference[10:0];
    end

    always_ff @(posedge clk) begin
      magnitude_q <= magnitude;
    end

    // SQUARE AND SCALE
    // The magnitude of e stays below 1,082, so eI^2 + eQ^2 < 2^21 and the
    // metric fits 18 bits without a limit.
    logic [21:0] energy;

    assign energy = sum_of_squares(magnitude_q[0], magnitude_q[1]);

    always_ff @(posedge clk) begin
      metric[METRIC_WIDTH*lane +: METRIC_WIDTH] <= energy[20:3];
    end
  end

endmodule
