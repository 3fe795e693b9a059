// Sample buffer against its mutant, same inputs, from reset. The SRAMs are
// cut out and both copies read the same SRAM outputs, which holds while
// their SRAM pins are equal wherever the first copy reads. read_data is
// compared in the cycle in which a reader takes it, three cycles after its
// request. With EXTRA_READS the second copy also reads in cycles where the
// first makes no request.
`ifndef GATE_BUFFER
`define GATE_BUFFER branch_sample_buffer_mutant
`endif

module sample_buffer_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  input  logic        extra_valid,
  input  logic        extra_half,
  input  logic [7:0]  extra_address
);

  // START
  // Reset is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // HALVES
  // A marker opens a timeslot only in an SRAM that holds no unreleased
  // timeslot, and a timeslot is read only between its burst's bst_start and
  // its release, so a read and a write never go to the same SRAM.
  always_comb begin
    if (read_valid && write_valid) begin
      assume (read_half != write_half);
    end
  end

  // COPIES
  logic [63:0] read_data [2];

  branch_sample_buffer gold (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .write_valid(write_valid), .write_half(write_half),
    .write_address(write_address), .write_data(write_data), .read_valid(read_valid), .read_half(read_half),
    .read_address(read_address), .read_data(read_data[0])
  );

  logic       gate_valid;
  logic       gate_half;
  logic [7:0] gate_address;

`ifdef EXTRA_READS
  assign gate_valid = read_valid || extra_valid;
  assign gate_half = read_valid ? read_half : extra_half;
  assign gate_address = read_valid ? read_address : extra_address;
`else
  assign gate_valid = read_valid;
  assign gate_half = read_half;
  assign gate_address = read_address;
`endif

  `GATE_BUFFER gate (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .write_valid(write_valid), .write_half(write_half),
    .write_address(write_address), .write_data(write_data), .read_valid(gate_valid), .read_half(gate_half),
    .read_address(gate_address), .read_data(read_data[1])
  );

  // READ HISTORY
  logic [2:0] taken;

  always_ff @(posedge clk) begin
    taken <= reset_n ? {taken[1:0], read_valid} : 3'b000;
  end

  // STATE AND SRAM PINS
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  always_comb begin
`ifdef EXTRA_READS
    `SAME(write_q);
    `SAME(write_data_q);
    for (int half = 0; half < 2; half++) begin
      if (gold.enable_q[half]) begin
        `SAME(enable_q[half]);
        `SAME(address_q[half]);
      end
    end
`else
    `SAME(enable_q);
    `SAME(write_q);
    `SAME(address_q);
    `SAME(write_data_q);
    `SAME(capture_q);
    `SAME(select_q);
    `SAME(data0_q);
`endif
  end

  // OUTPUT
  always_comb begin
    if (started && reset_n && taken[2]) begin
      assert (read_data[0] == read_data[1]);
    end
  end

endmodule
