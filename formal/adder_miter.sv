// The carry-select adders of both levels against the plain sum, at each width
// and segment that the RTL uses: the ACS add (24 bits, 8-bit segments), the
// metric units' differences (12 bits, 6) and the metric generator's feedback
// sum (11 bits, 6). The control build compares a changed copy instead, which
// must fail.
`ifdef CONTROL
`define ADDER carry_select_add_mutant
`else
`define ADDER carry_select_add
`endif

module adder_miter (
  input logic        clk,
  input logic [23:0] x24,
  input logic [23:0] y24,
  input logic        c24,
  input logic [11:0] x12,
  input logic [11:0] y12,
  input logic        c12,
  input logic [10:0] x11,
  input logic [10:0] y11,
  input logic        c11
);

  logic [23:0] s24;
  logic [11:0] s12;
  logic [10:0] s11;

  `ADDER #(.WIDTH(24), .SEGMENT(8)) u_24 (.x(x24), .y(y24), .carry_in(c24), .sum(s24));
  `ADDER #(.WIDTH(12), .SEGMENT(6)) u_12 (.x(x12), .y(y12), .carry_in(c12), .sum(s12));
  `ADDER #(.WIDTH(11), .SEGMENT(6)) u_11 (.x(x11), .y(y11), .carry_in(c11), .sum(s11));

  always_ff @(posedge clk) begin
    assert (s24 == 24'(x24 + y24 + 24'(c24)));
    assert (s12 == 12'(x12 + y12 + 12'(c12)));
    assert (s11 == 11'(x11 + y11 + 11'(c11)));
  end

endmodule
