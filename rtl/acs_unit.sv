// Add-compare-select unit for the 8-state 8PSK and 16-state GMSK trellises.
module acs_unit
  import redonda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  psk,
  input  logic                  segment_init,
  input  logic [3:0]            start_state,
  input  logic                  issue,
  input  logic                  issue_first,
  input  logic [2:0]            first_decision,
  input  logic                  sum_valid,
  input  logic [SUM_WIDTH-1:0]  sum_data [LANES],
  output logic [23:0]           surv_dec,
  output logic                  step_done,
  output logic                  capture,
  output logic [31:0]           survivor_word [4],
  output logic [PATH_WIDTH-1:0] path_zero,
  output logic [PATH_WIDTH-1:0] path_eight
);

  localparam int PSK_SLOTS = LANES / 8;
  localparam int GMSK_SLOTS = LANES / 2;
  localparam int BATCH_BITS = 2;
  localparam int START_METRIC = 1 << 20;
  localparam int LOOP_LIMIT = 8;
  localparam int PSK_STEP_CYCLES = 8 + PSK_BATCHES;

  typedef logic [PATH_WIDTH-1:0] path_t;

  // Bits d(3i+2), d(3i+1), d(3i) of symbol index m (3GPP TS 45.004, Table 1)
  function automatic logic [2:0] psk_bits(int m);
    case (m)
      0: return 3'b111;
      1: return 3'b110;
      2: return 3'b010;
      3: return 3'b000;
      4: return 3'b100;
      5: return 3'b101;
      6: return 3'b001;
      default: return 3'b011;
    endcase
  endfunction

  // Members of the four-state set whose bit `bit_index` equals `value`
  function automatic int bit_member(int bit_index, int value, int position);
    int found = 0;
    logic [2:0] bits;
    for (int k = 0; k < 8; k++) begin
      bits = psk_bits(k);
      if (bits[bit_index] == value[0]) begin
        if (found == position) begin
          return k;
        end
        found++;
      end
    end
    return 0;
  endfunction

  // Predecessor of GMSK lane `lane` in batch `batch`
  function automatic int gmsk_predecessor(int batch, int lane);
    int state = GMSK_SLOTS * batch + lane / 2;
    return ((state >> 1) + 8 * (lane % 2)) % 16;
  endfunction

  path_t path [16];
  path_t path_next [16];

  logic [BATCH_BITS-1:0] batch;
  path_t                 operand [LANES];
  path_t                 candidate_sum [LANES];
  path_t                 gmsk_compare [GMSK_SLOTS];
  logic                  gmsk_second [GMSK_SLOTS];

  // Shared add stage
  logic                  add_valid;
  logic [BATCH_BITS-1:0] add_batch;
  path_t                 candidate [LANES];

  // 8PSK compare and select
  logic                  compare_valid;
  logic [BATCH_BITS-1:0] compare_batch;
  logic [2:0]            winner [PSK_SLOTS];
  path_t                 set_min [PSK_SLOTS][3][2];

  logic                  select_valid;
  logic [BATCH_BITS-1:0] select_batch;
  logic [2:0]            psk_decision [8];
  logic [3:0]            psk_margin [8][3];

  // GMSK select and margin
  logic                  gmsk_valid;
  logic [BATCH_BITS-1:0] gmsk_batch;
  path_t                 gmsk_difference [GMSK_SLOTS];
  logic                  gmsk_decision [16];
  logic                  margin_valid;
  logic [BATCH_BITS-1:0] margin_batch;
  logic [4:0]            gmsk_margin [16];

  // BATCH COUNTER
  logic [BATCH_BITS-1:0] batch_next;

  always_comb begin
    batch_next = batch;
    if (segment_init) begin
      batch_next = '0;
    end else if (sum_valid) begin
      if (psk) begin
        batch_next = (batch == BATCH_BITS'(PSK_BATCHES - 1)) ? '0 : batch + 1'b1;
      end else begin
        batch_next = (batch == BATCH_BITS'(GMSK_BATCHES - 1)) ? '0 : batch + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch <= '0;
    end else begin
      batch <= batch_next;
    end
  end

  // ADD
  // The path metric multiplexer ahead of the add takes a one-hot select
  // decoded a cycle early from the next batch number, so the add starts from
  // registers. Each lane holds its own copy to keep the fanout at 24, and the
  // keep attribute stops synthesis from merging the copies back into one.
  // GMSK reads the path metrics straight from path_next. A step's two
  // batches are read before the next step's first batch overwrites them, so
  // the 3-cycle GMSK step needs no copy in between.
  localparam int FROM_PATH = 0;
  localparam int FROM_GMSK0 = 1;
  localparam int FROM_GMSK1 = 2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] operand_select;  // one-hot, indexed by FROM_*

    (* keep *)
    always_ff @(posedge clk) begin
      operand_select[FROM_PATH] <= psk || batch_next >= BATCH_BITS'(GMSK_BATCHES);
      operand_select[FROM_GMSK0] <= !psk && batch_next == BATCH_BITS'(0);
      operand_select[FROM_GMSK1] <= GMSK_BATCHES > 1 && !psk && batch_next == BATCH_BITS'(1);
    end

    assign operand[lane] = ({PATH_WIDTH{operand_select[FROM_PATH]}} & path[lane % 8])
                         | ({PATH_WIDTH{operand_select[FROM_GMSK0]}} & path_next[gmsk_predecessor(0, lane)])
                         | ({PATH_WIDTH{operand_select[FROM_GMSK1]}} & path_next[gmsk_predecessor(1, lane)]);
    // A carry select of three kept segments: the written-out prefix sum of
    // commit dc3c7a8 came back from synthesis as a carry chain on the
    // block's worst path (run s20).
    carry_select_add #(.WIDTH(PATH_WIDTH), .SEGMENT(8)) u_add (
      .x(operand[lane]),
      .y(PATH_WIDTH'(sum_data[lane])),
      .carry_in(1'b0),
      .sum(candidate_sum[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= sum_valid;
    end
  end

  // Pipeline data registers load every cycle and are qualified by the valid bits.
  always_ff @(posedge clk) begin
    add_batch <= batch;
    candidate <= candidate_sum;
  end

  // GMSK COMPARE
  // C(1) - C(0) of each state for the margin, and its sign for the decision
  for (genvar slot = 0; slot < GMSK_SLOTS; slot++) begin : g_gmsk_compare
    path_subtract u_subtract (
      .x(candidate[2*slot + 1]),
      .y(candidate[2*slot]),
      .difference(gmsk_compare[slot])
    );

    path_compare u_compare (
      .x(candidate[2*slot + 1]),
      .y(candidate[2*slot]),
      .smaller(gmsk_second[slot])
    );
  end

  // 8PSK PAIR COMPARE
  // earlier_wins[slot][a][b] holds C(a) <= C(b) for a < b.
  logic earlier_wins [PSK_SLOTS][8][8];

  for (genvar slot = 0; slot < PSK_SLOTS; slot++) begin : g_psk_compare
    for (genvar a = 0; a < 8; a++) begin : g_first
      for (genvar b = 0; b < 8; b++) begin : g_second
        if (a < b) begin : g_pair
          logic later_smaller;

          path_compare u_compare (
            .x(candidate[8*slot + b]),
            .y(candidate[8*slot + a]),
            .smaller(later_smaller)
          );

          assign earlier_wins[slot][a][b] = ~later_smaller;
        end else begin : g_none
          assign earlier_wins[slot][a][b] = 1'b0;
        end
      end
    end
  end

  // COMPARE
  // Every pair is compared once, the earlier index winning a tie, so the
  // winner and each bit set minimum reduce to AND terms of the pair bits.
  always_ff @(posedge clk) begin
    compare_batch <= add_batch;
    for (int slot = 0; slot < PSK_SLOTS; slot++) begin
      logic is_min;
      path_t value;

      winner[slot] <= '0;
      for (int k = 0; k < 8; k++) begin
        is_min = 1'b1;
        for (int j = 0; j < 8; j++) begin
          if (j < k) begin
            is_min = is_min & ~earlier_wins[slot][j][k];
          end else if (j > k) begin
            is_min = is_min & earlier_wins[slot][k][j];
          end
        end
        if (is_min) begin
          winner[slot] <= 3'(k);
        end
      end

      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        for (int v = 0; v < 2; v++) begin
          value = '0;
          for (int p = 0; p < 4; p++) begin
            is_min = 1'b1;
            for (int r = 0; r < 4; r++) begin
              if (r < p) begin
                is_min = is_min & ~earlier_wins[slot][bit_member(bit_index, v, r)][bit_member(bit_index, v, p)];
              end else if (r > p) begin
                is_min = is_min & earlier_wins[slot][bit_member(bit_index, v, p)][bit_member(bit_index, v, r)];
              end
            end
            value = value | ({PATH_WIDTH{is_min}} & candidate[8*slot + bit_member(bit_index, v, p)]);
          end
          set_min[slot][bit_index][v] <= value;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      compare_valid <= add_valid & psk;
      select_valid <= compare_valid;
    end
  end

  // 8PSK SET DIFFERENCES
  // set_difference[slot][bit][0] is the bit set minimum for 0 less the one
  // for 1, and [1] the reverse.
  path_t set_difference [PSK_SLOTS][3][2];

  for (genvar slot = 0; slot < PSK_SLOTS; slot++) begin : g_set_difference
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      for (genvar direction = 0; direction < 2; direction++) begin : g_direction
        path_subtract u_subtract (
          .x(set_min[slot][bit_index][direction]),
          .y(set_min[slot][bit_index][1 - direction]),
          .difference(set_difference[slot][bit_index][direction])
        );
      end
    end
  end

  // SELECT
  // Each bit set holds the winner or its best competitor, so the margin is
  // the distance between the two set minima.
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      select_batch <= compare_batch;
      for (int slot = 0; slot < PSK_SLOTS; slot++) begin
        int state;
        logic [2:0] bits;
        state = PSK_SLOTS * int'(compare_batch) + slot;
        bits = psk_bits(int'(winner[slot]));
        if (state < 8) begin
          psk_decision[state] <= winner[slot];
          path_next[state] <= bits[0] ? set_min[slot][0][1] : set_min[slot][0][0];
          for (int bit_index = 0; bit_index < 3; bit_index++) begin
            path_t forward;
            path_t backward;
            path_t margin;
            forward = set_difference[slot][bit_index][0];
            backward = set_difference[slot][bit_index][1];
            margin = forward[PATH_WIDTH-1] ? backward : forward;
            psk_margin[state][bit_index] <= (margin[PATH_WIDTH-1:10] != '0) ? 4'd15 : margin[9:6];
          end
        end
      end
    end

    // GMSK RADIX-2 COMPARE AND SELECT
    if (add_valid && !psk) begin
      for (int slot = 0; slot < GMSK_SLOTS; slot++) begin
        int state;
        state = GMSK_SLOTS * int'(add_batch) + slot;
        if (state < 16) begin
          gmsk_decision[state] <= gmsk_second[slot];
          path_next[state] <= gmsk_second[slot] ? candidate[2*slot + 1] : candidate[2*slot];
        end
      end
    end
    gmsk_difference <= gmsk_compare;

    // Segment start values, read by the first GMSK step
    if (segment_init) begin
      for (int state = 0; state < 16; state++) begin
        path_next[state] <= (4'(state) == start_state) ? '0 : PATH_WIDTH'(START_METRIC);
      end
    end

    // GMSK MARGIN
    if (gmsk_valid) begin
      for (int slot = 0; slot < GMSK_SLOTS; slot++) begin
        int state;
        path_t magnitude;
        state = GMSK_SLOTS * int'(gmsk_batch) + slot;
        magnitude = gmsk_difference[slot][PATH_WIDTH-1] ? -gmsk_difference[slot] : gmsk_difference[slot];
        if (state < 16) begin
          gmsk_margin[state] <= (magnitude[PATH_WIDTH-1:13] != '0) ? 5'd31 : magnitude[12:8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gmsk_valid <= 1'b0;
      margin_valid <= 1'b0;
      gmsk_batch <= '0;
      margin_batch <= '0;
    end else begin
      gmsk_valid <= add_valid & ~psk;
      margin_valid <= gmsk_valid;
      if (add_valid) begin
        gmsk_batch <= add_batch;
      end
      if (gmsk_valid) begin
        margin_batch <= gmsk_batch;
      end
    end
  end

  // STEP COMPLETION
  always_comb begin
    if (psk) begin
      step_done = select_valid && select_batch == BATCH_BITS'(PSK_BATCHES - 1);
      capture = step_done;
    end else begin
      step_done = gmsk_valid && gmsk_batch == BATCH_BITS'(GMSK_BATCHES - 1);
      capture = margin_valid && margin_batch == BATCH_BITS'(GMSK_BATCHES - 1);
    end
  end

  // PATH METRICS
  always_ff @(posedge clk) begin
    if (segment_init) begin
      for (int state = 0; state < 16; state++) begin
        path[state] <= (4'(state) == start_state) ? '0 : PATH_WIDTH'(START_METRIC);
      end
    end else if (step_done) begin
      path <= path_next;
    end
  end

  assign path_zero = path[0];
  assign path_eight = path[8];

  // DECISION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_dec <= '0;
    end else if (issue) begin
      for (int state = 0; state < 8; state++) begin
        if (!psk) begin
          surv_dec[3*state +: 3] <= 3'd0;
        end else if (issue_first) begin
          surv_dec[3*state +: 3] <= first_decision;
        end else begin
          surv_dec[3*state +: 3] <= psk_decision[state];
        end
      end
    end
  end

  // SURVIVOR WORDS
  always_comb begin
    logic [95:0] gmsk_word;
    for (int w = 0; w < 4; w++) begin
      survivor_word[w] = '0;
    end
    gmsk_word = '0;
    if (psk) begin
      for (int state = 0; state < 8; state++) begin
        survivor_word[0][3*state +: 3] = psk_decision[state];
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          survivor_word[1 + bit_index][4*state +: 4] = psk_margin[state][bit_index];
        end
      end
    end else begin
      for (int state = 0; state < 16; state++) begin
        gmsk_word[state] = gmsk_decision[state];
        gmsk_word[16 + 5*state +: 5] = gmsk_margin[state];
      end
      survivor_word[0] = gmsk_word[31:0];
      survivor_word[1] = gmsk_word[63:32];
      survivor_word[2] = gmsk_word[95:64];
    end
  end

`ifndef SYNTHESIS
  // CHECK ARMING
  // Checks start after a reset of at least four edges, since a simulation
  // may begin with random register contents and the reset still high. From
  // random synchronizer contents at power-up this reset can also be low for
  // up to three edges while the partitions stay unreset, which armed the
  // checks too early in gate simulation run s26 (reset_start, seed 5).
  logic       reset_seen;
  logic [1:0] reset_edges;

  initial begin
    reset_seen = 1'b0;
    reset_edges = 2'd0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end else begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // LOOP LATENCY CHECKS
  // Every summed 8PSK metric must be registered within LOOP_LIMIT cycles of
  // the decision register load it depends on, and an 8PSK step repeats every
  // PSK_STEP_CYCLES cycles (12 with 8 units).
  logic [4:0] since_issue;
  logic       step_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_issue <= '0;
      step_open <= 1'b0;
    end else begin
      if (issue) begin
        since_issue <= '0;
        step_open <= 1'b1;
      end else if (since_issue != '1) begin
        since_issue <= since_issue + 1'b1;
      end
      if (segment_init) begin
        step_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && psk && sum_valid) begin
      assert (step_open && since_issue <= 5'(LOOP_LIMIT))
        else $error("acs_unit: summed metric registered %0d cycles after its decision, limit %0d",
                    since_issue, LOOP_LIMIT);
    end
    if (reset_seen && rst_n && psk && issue && !issue_first) begin
      assert (step_open && since_issue + 5'd1 == 5'(PSK_STEP_CYCLES))
        else $error("acs_unit: 8PSK step took %0d cycles, expected %0d",
                    since_issue + 5'd1, PSK_STEP_CYCLES);
    end
  end

  // The registered operand select must equal the decode of the current batch
  // in every add cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select_check
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && sum_valid) begin
        assert (g_lane[lane].operand_select == {GMSK_BATCHES > 1 && !psk && batch == BATCH_BITS'(1),
                                                !psk && batch == BATCH_BITS'(0),
                                                psk || batch >= BATCH_BITS'(GMSK_BATCHES)})
          else $error("acs_unit: lane %0d operand select %b does not match batch %0d", lane,
                      g_lane[lane].operand_select, batch);
      end
    end
  end
`endif

endmodule

// Wrap-around order of two path metrics, the top bit of (x - y) mod 2^24.
// The carry into bit 23 is x[22:0] >= y[22:0], taken from three segment
// compares. Each segment is kept as its own hierarchy level, because the
// mapper would otherwise fold the segments back into one 23-bit borrow
// chain, which is too slow once placed.
module path_compare
  import redonda_pkg::*;
(
  input  logic [PATH_WIDTH-1:0] x,
  input  logic [PATH_WIDTH-1:0] y,
  output logic                  smaller
);

  logic [2:0] greater;
  logic [2:0] equal;
  logic       carry;

  path_segment_compare #(.WIDTH(8)) u_low (
    .x(x[7:0]),
    .y(y[7:0]),
    .greater(greater[0]),
    .equal(equal[0])
  );

  path_segment_compare #(.WIDTH(8)) u_middle (
    .x(x[15:8]),
    .y(y[15:8]),
    .greater(greater[1]),
    .equal(equal[1])
  );

  path_segment_compare #(.WIDTH(PATH_WIDTH - 17)) u_high (
    .x(x[PATH_WIDTH-2:16]),
    .y(y[PATH_WIDTH-2:16]),
    .greater(greater[2]),
    .equal(equal[2])
  );

  assign carry = greater[2] | (equal[2] & (greater[1] | (equal[1] & (greater[0] | equal[0]))));
  assign smaller = x[PATH_WIDTH-1] ^ ~y[PATH_WIDTH-1] ^ carry;

endmodule

// Unsigned compare of one path metric segment.
(* keep_hierarchy *)
module path_segment_compare #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic             greater,
  output logic             equal
);

  always_comb begin
    greater = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      greater = (x[i] & ~y[i]) | (~(x[i] ^ y[i]) & greater);
    end
  end

  assign equal = x == y;

endmodule

// Path metric difference x - y mod 2^24, built as a carry select of two
// halves that are kept as separate hierarchy levels, as in path_compare.
module path_subtract
  import redonda_pkg::*;
(
  input  logic [PATH_WIDTH-1:0] x,
  input  logic [PATH_WIDTH-1:0] y,
  output logic [PATH_WIDTH-1:0] difference
);

  localparam int LOW = PATH_WIDTH / 2;
  localparam int HIGH = PATH_WIDTH - LOW;

  logic [LOW-1:0]  low;
  logic            low_carry;
  logic [HIGH-1:0] high_carry_in;
  logic [HIGH-1:0] high_borrow_in;

  path_segment_subtract #(.WIDTH(LOW)) u_low (
    .x(x[LOW-1:0]),
    .y(y[LOW-1:0]),
    .carry_in(1'b1),
    .difference(low),
    .carry_out(low_carry)
  );

  path_segment_subtract #(.WIDTH(HIGH)) u_high_carry (
    .x(x[PATH_WIDTH-1:LOW]),
    .y(y[PATH_WIDTH-1:LOW]),
    .carry_in(1'b1),
    .difference(high_carry_in),
    .carry_out()
  );

  path_segment_subtract #(.WIDTH(HIGH)) u_high_borrow (
    .x(x[PATH_WIDTH-1:LOW]),
    .y(y[PATH_WIDTH-1:LOW]),
    .carry_in(1'b0),
    .difference(high_borrow_in),
    .carry_out()
  );

  assign difference = {low_carry ? high_carry_in : high_borrow_in, low};

endmodule

// Difference x - y of one path metric segment, formed as x + ~y + carry_in.
(* keep_hierarchy *)
module path_segment_subtract #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] difference,
  output logic             carry_out
);

  always_comb begin
    logic carry;
    carry = carry_in;
    for (int i = 0; i < WIDTH; i++) begin
      difference[i] = x[i] ^ ~y[i] ^ carry;
      carry = (x[i] & ~y[i]) | (carry & ~(x[i] ^ y[i]));
    end
    carry_out = carry;
  end

endmodule
