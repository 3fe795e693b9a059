// Two lanes of squared-distance branch metrics.
module branch_metric_unit
  import redonda_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                      clk,
  input  logic                      datapath_clk,
  input  logic                      reset_n,
  input  logic                      surv_valid,   // from the pin
  input  logic [5:0]                surv_dec,     // D(k) of both lanes, from the pin
  input  logic                      decide,       // from the pin
  input  logic                      decide_psk,   // from the pin
  input  logic [7:0][19:0]          partial_table,
  input  logic [7:0][21:0]          feedback_table,
  input  logic [7:0][17:0]          symbol_table,
  input  logic [31:0][21:0]         gmsk_table,
  output logic [2*METRIC_WIDTH-1:0] metric
);

  // INPUT REGISTERS
  // Every unit keeps its own copy of the step controls, taken from the pins
  // beside the partition's own input registers. A shared copy would reach all
  // units through a long buffer tree ahead of the subtract.
  logic                    psk_q;
  logic [5:0]              decision_q;
  logic [PSK_BATCHES-1:0]  psk_select_q;    // one-hot batch of an 8PSK step
  logic [GMSK_BATCHES-1:0] gmsk_select_q;   // one-hot batch of a GMSK step
  logic [PSK_BATCHES-1:0]  psk_select_d;
  logic [GMSK_BATCHES-1:0] gmsk_select_d;

  always_ff @(posedge clk) begin
    if (decide) begin
      psk_q <= decide_psk;
    end
    if (surv_valid) begin
      decision_q <= surv_dec;
    end
  end

  // Batch 0 follows the step pulse, and each later batch the one before it.
  // A step ends at its last batch because no later select exists. Steps
  // closer than their batch count would select two batches at once, which
  // the interface rules out.
  assign psk_select_d = PSK_BATCHES'({psk_select_q, surv_valid && psk_q});
  assign gmsk_select_d = GMSK_BATCHES'({gmsk_select_q, surv_valid && !psk_q});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      psk_select_q <= '0;
      gmsk_select_q <= '0;
    end else begin
      psk_select_q <= psk_select_d;
      gmsk_select_q <= gmsk_select_d;
    end
  end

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
    logic [PSK_BATCHES-1:0][21:0]  psk_term;
    logic [GMSK_BATCHES-1:0][21:0] gmsk_term;
    logic [PSK_BATCHES-1:0]        psk_active;
    logic [GMSK_BATCHES-1:0]       gmsk_active;

    for (genvar index = 0; index < PSK_BATCHES; index++) begin : g_psk_batch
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
    end

    for (genvar index = 0; index < GMSK_BATCHES; index++) begin : g_gmsk_batch
      localparam int TRANSITION = LANES * index + LANE;

      if (TRANSITION < 32) begin : g_gmsk
        assign gmsk_term[index] = gmsk_table[TRANSITION];
        assign gmsk_active[index] = 1'b1;
      end else begin : g_gmsk_idle
        assign gmsk_term[index] = '0;
        assign gmsk_active[index] = 1'b0;
      end
    end

    // BATCH SELECT
    // The batch's term is selected a cycle ahead, from the next select, and
    // registered beside the select itself, so that the subtract starts at a
    // register. The tables hold still while a trellis runs.
    logic [21:0] term_next;
    logic        active_next;
    logic [21:0] term;
    logic        active;

    always_comb begin
      term_next = '0;
      for (int index = 0; index < PSK_BATCHES; index++) begin
        term_next |= psk_select_d[index] ? psk_term[index] : 22'd0;
      end
      for (int index = 0; index < GMSK_BATCHES; index++) begin
        term_next |= gmsk_select_d[index] ? gmsk_term[index] : 22'd0;
      end
    end

    assign active_next = |(psk_select_d & psk_active) || |(gmsk_select_d & gmsk_active);

    always_ff @(posedge clk) begin
      term <= term_next;
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        active <= 1'b0;
      end else begin
        active <= active_next;
      end
    end

    // SELECT AND SUBTRACT
    // e = W(k) - y - B(D(k)). W(k) - y is formed while the feedback term is
    // still being selected, and the magnitude is taken from whichever of the
    // two final differences is not negative.
    logic [21:0]      feedback;
    logic [1:0][10:0] magnitude;
    logic [1:0][10:0] magnitude_q;

    assign feedback = feedback_table[decision_q[3*lane +: 3]];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [11:0] partial;
      logic signed [11:0] difference;
      logic signed [11:0] negated;

      assign partial = 12'($signed(partial_table[STATE][10*part +: 10]))
                     - 12'($signed(term[11*part +: 11]));
      assign difference = partial - 12'($signed(feedback[11*part +: 11]));
      assign negated = 12'($signed(feedback[11*part +: 11])) - partial;
      assign magnitude[part] = !active ? 11'd0 : difference < 0 ? negated[10:0] : difference[10:0];
    end

    always_ff @(posedge datapath_clk) begin
      magnitude_q <= magnitude;
    end

    // SQUARE AND SCALE
    // The magnitude of e stays below 1,082, so eI^2 + eQ^2 < 2^21 and the
    // metric fits 18 bits without a limit.
    logic [21:0] energy;

    assign energy = sum_of_squares(magnitude_q[0], magnitude_q[1]);

    always_ff @(posedge datapath_clk) begin
      metric[METRIC_WIDTH*lane +: METRIC_WIDTH] <= energy[20:3];
    end
  end

endmodule
