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
  // units through a long buffer tree ahead of the subtract. The decisions
  // are copied again for each half of each lane's select, below.
  logic                    psk_q;
  logic [PSK_BATCHES-1:0]  psk_select_q;    // one-hot batch of an 8PSK step
  logic [GMSK_BATCHES-1:0] gmsk_select_q;   // one-hot batch of a GMSK step
  logic [PSK_BATCHES-1:0]  psk_select_d;
  logic [GMSK_BATCHES-1:0] gmsk_select_d;

  always_ff @(posedge clk) begin
    if (decide) begin
      psk_q <= decide_psk;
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

  // ADDERS
  // The sums are written out bit by bit: rows of full adders that keep the
  // carries apart, and one carry-lookahead adder at the end, so that no
  // carry ripples through a whole word more than once. Bits above the width
  // are dropped, as in the plain sum.
  function automatic logic [21:0] majority(input logic [21:0] first, input logic [21:0] second,
                                           input logic [21:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  // Parallel prefix (Kogge-Stone) sum of two words and a carry in.
  function automatic logic [21:0] prefix_sum(input logic [21:0] first, input logic [21:0] second,
                                             input logic carry_in);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    logic [21:0] group_generate;
    logic [21:0] group_propagate;
    logic [21:0] next_generate;
    logic [21:0] next_propagate;
    logic [21:0] carries;

    generate_bits = first & second;
    propagate_bits = first ^ second;
    group_generate = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    group_propagate = propagate_bits;
    for (int span = 1; span < 22; span = 2 * span) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = span; bit_index < 22; bit_index++) begin
        next_generate[bit_index] = group_generate[bit_index]
                                 | (group_propagate[bit_index] & group_generate[bit_index - span]);
        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carries = {group_generate[20:0], carry_in};
    return propagate_bits ^ carries;
  endfunction

  // SQUARES
  // x^2 is the sum of x(i) 2^2i and x(i) x(j) 2^(i+j+1) for i < j, which
  // halves the partial products of a plain multiplier.
  function automatic logic [21:0] square_rows(input logic [10:0] value, input int row);
    logic [21:0] wide;
    wide = 22'(value);
    return value[row] ? ((wide >> (row + 1)) << (2 * row + 2)) | (22'd1 << (2 * row)) : 22'd0;
  endfunction

  // The 22 rows of eI^2 + eQ^2 fall to two in seven levels of full adders,
  // three rows into two at each group: 22, 15, 10, 7, 5, 4, 3, 2.
  localparam int SQUARE_ROWS = 22;
  localparam int SQUARE_LEVELS = 7;

  function automatic int rows_at(input int level);
    int count;
    count = SQUARE_ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  if (rows_at(SQUARE_LEVELS) != 2) begin : g_square_levels_check
    $error("branch_metric_unit: %0d adder levels leave %0d rows", SQUARE_LEVELS,
           rows_at(SQUARE_LEVELS));
  end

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
    // e = W(k) - y - B(D(k)), and the magnitude is taken from whichever of
    // the two final differences is not negative.
    logic [1:0][10:0] magnitude;
    logic [1:0][10:0] magnitude_q;

    // difference = W - y - B = W + ~y + ~B + 2 and negated = B + y - W =
    // B + y + ~W + 1, each one row of full adders and one carry-select sum; the
    // twos go in as the free low bit of the carry row and the carry in.
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [11:0] partial_operand;
      logic [11:0] term_operand;
      logic [11:0] feedback_operand;
      logic [21:0] difference_sum;
      logic [21:0] difference_majority;
      logic [21:0] difference_carry;
      logic [21:0] negated_sum;
      logic [21:0] negated_majority;
      logic [21:0] negated_carry;
      logic [11:0] difference;
      logic [11:0] negated;
      logic [2:0]  decision_q;  // D(k) of this lane

      // Each half of the select has its own copy of the decision, because
      // one copy for both drove 88 multiplexer inputs a bit through four
      // buffers, on the partition's worst path (run s16). The keep attribute
      // stops synthesis from merging the copies.
      (* keep *)
      always_ff @(posedge clk) begin
        if (surv_valid) begin
          decision_q <= surv_dec[3*lane +: 3];
        end
      end

      assign partial_operand = 12'($signed(partial_table[STATE][10*part +: 10]));
      assign term_operand = 12'($signed(term[11*part +: 11]));
      assign feedback_operand = 12'($signed(feedback_table[decision_q][11*part +: 11]));
      assign difference_sum = 22'(partial_operand ^ ~term_operand ^ ~feedback_operand);
      assign difference_majority = majority(22'(partial_operand), 22'(~term_operand),
                                            22'(~feedback_operand));
      assign difference_carry = {difference_majority[20:0], 1'b1};
      assign negated_sum = 22'(feedback_operand ^ term_operand ^ ~partial_operand);
      assign negated_majority = majority(22'(feedback_operand), 22'(term_operand),
                                         22'(~partial_operand));
      assign negated_carry = {negated_majority[20:0], 1'b1};
      // Only the low 12 bits are read. Each is a carry select of two kept
      // 6-bit segments: the prefix sums of commit dc3c7a8 came back from
      // synthesis as carry chains on the partition's failing paths (run s18).
      carry_select_add #(.WIDTH(12), .SEGMENT(6)) u_difference (
        .x(difference_sum[11:0]),
        .y(difference_carry[11:0]),
        .carry_in(1'b1),
        .sum(difference)
      );

      carry_select_add #(.WIDTH(12), .SEGMENT(6)) u_negated (
        .x(negated_sum[11:0]),
        .y(negated_carry[11:0]),
        .carry_in(1'b0),
        .sum(negated)
      );
      assign magnitude[part] = !active ? 11'd0 : difference[11] ? negated[10:0] : difference[10:0];
    end

    always_ff @(posedge datapath_clk) begin
      magnitude_q <= magnitude;
    end

    // SQUARE AND SCALE
    // The magnitude of e stays below 1,082, so eI^2 + eQ^2 < 2^21 and the
    // metric fits 18 bits without a limit.
    logic [SQUARE_LEVELS:0][SQUARE_ROWS-1:0][21:0] square_tree;
    logic [21:0] energy;

    for (genvar row = 0; row < 11; row++) begin : g_square_row
      assign square_tree[0][row] = square_rows(magnitude_q[0], row);
      assign square_tree[0][11+row] = square_rows(magnitude_q[1], row);
    end

    for (genvar level = 0; level < SQUARE_LEVELS; level++) begin : g_square_level
      localparam int COUNT = rows_at(level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign square_tree[level+1][2*group] = square_tree[level][3*group]
                                             ^ square_tree[level][3*group+1]
                                             ^ square_tree[level][3*group+2];
        logic [21:0] carries;

        assign carries = majority(square_tree[level][3*group], square_tree[level][3*group+1],
                                  square_tree[level][3*group+2]);
        assign square_tree[level+1][2*group+1] = {carries[20:0], 1'b0};
      end
      for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
        assign square_tree[level+1][row-GROUPS] = square_tree[level][row];
      end
      for (genvar row = COUNT - GROUPS; row < SQUARE_ROWS; row++) begin : g_unused
        assign square_tree[level+1][row] = '0;
      end
    end

    assign energy = prefix_sum(square_tree[SQUARE_LEVELS][0], square_tree[SQUARE_LEVELS][1], 1'b0);

    always_ff @(posedge datapath_clk) begin
      metric[METRIC_WIDTH*lane +: METRIC_WIDTH] <= energy[20:3];
    end
  end

endmodule
