// Sum of two words and a carry in, modulo 2^WIDTH, built as a carry select of
// segments. Each segment is kept as a hierarchy level of its own, so that
// synthesis's area mapping cannot merge the word back into one carry chain:
// written-out prefix sums came back as chains of about twenty gates on the
// worst paths of both levels (runs s18 and s20). The carry out of the lowest
// segment, and the select muxes above it, are the only carry path that
// crosses segments.
module carry_select_add #(
  parameter int WIDTH = 24,
  parameter int SEGMENT = 8
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

  logic [SEGMENTS:0] carry;

  assign carry[0] = carry_in;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LOW = segment * SEGMENT;
    localparam int BITS = WIDTH - LOW < SEGMENT ? WIDTH - LOW : SEGMENT;

    if (segment == 0) begin : g_first
      segment_add #(.WIDTH(BITS)) u_add (
        .x(x[LOW +: BITS]),
        .y(y[LOW +: BITS]),
        .carry_in(carry[0]),
        .sum(sum[LOW +: BITS]),
        .carry_out(carry[1])
      );
    end else begin : g_select
      logic [BITS-1:0] sum_zero;
      logic [BITS-1:0] sum_one;
      logic            carry_zero;
      logic            carry_one;

      segment_add #(.WIDTH(BITS)) u_zero (
        .x(x[LOW +: BITS]),
        .y(y[LOW +: BITS]),
        .carry_in(1'b0),
        .sum(sum_zero),
        .carry_out(carry_zero)
      );

      segment_add #(.WIDTH(BITS)) u_one (
        .x(x[LOW +: BITS]),
        .y(y[LOW +: BITS]),
        .carry_in(1'b1),
        .sum(sum_one),
        .carry_out(carry_one)
      );

      assign sum[LOW +: BITS] = carry[segment] ? sum_one : sum_zero;
      assign carry[segment+1] = carry[segment] ? carry_one : carry_zero;
    end
  end

endmodule

// Sum of one segment and its carry out.
(* keep_hierarchy *)
module segment_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  assign {carry_out, sum} = {1'b0, x} + {1'b0, y} + (WIDTH+1)'(carry_in);

endmodule
