// The soft store on the top's gated clock against a copy whose clock runs in
// every cycle out of reset and stops in reset, as with ~rst_top_n inverted in
// the gate's enable. The run script ties the second copy's SRAM outputs to
// the first's, which holds while their SRAM pins agree whenever either is
// enabled.
`ifndef GATE_SOFT
`define GATE_SOFT soft_output_mutant
`endif

module soft_clock_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        burst_begin,
  input  logic        write_slot,
  input  logic        burst_done,
  input  logic        burst_carrier,
  input  logic        burst_psk,
  input  logic [7:0]  burst_number,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        soft_ready
);

  // START
  // Reset is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // BURSTS
  // The sequencer raises burst_begin only for a slot that is not busy, and
  // the traceback writes and ends a burst only in the slot of a burst that
  // has begun and not yet ended (proof top_soft_write).
  logic [1:0] open_burst;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        open_burst[s] <= 1'b0;
      end else if (burst_begin && write_slot == 1'(s)) begin
        open_burst[s] <= 1'b1;
      end else if (burst_done && write_slot == 1'(s)) begin
        open_burst[s] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (burst_begin) begin
      assume (!gold.busy[write_slot]);
    end
    if (write_valid || burst_done) begin
      assume (open_burst[write_slot]);
    end
  end

  // COPIES
  logic [1:0]  busy [2];
  logic        active [2];
  logic [23:0] soft_data [2];
  logic        soft_valid [2];
  logic        clk_gold;
  logic        clk_gate;

  clock_gate u_gate_gold (.clk(clk), .enable(active[0] | ~rst_n), .scan_en(1'b0), .gated_clk(clk_gold));
  clock_gate u_gate_gate (.clk(clk), .enable(active[1] | rst_n), .scan_en(1'b0), .gated_clk(clk_gate));

  soft_output gold (
    .clk(clk_gold), .rst_n(rst_n), .burst_begin(burst_begin), .write_slot(write_slot), .burst_done(burst_done),
    .burst_carrier(burst_carrier), .burst_psk(burst_psk), .burst_number(burst_number), .write_valid(write_valid),
    .write_address(write_address), .write_data(write_data), .busy(busy[0]), .active(active[0]),
    .soft_data(soft_data[0]), .soft_valid(soft_valid[0]), .soft_ready(soft_ready)
  );

  `GATE_SOFT gate (
    .clk(clk_gate), .rst_n(rst_n), .burst_begin(burst_begin), .write_slot(write_slot), .burst_done(burst_done),
    .burst_carrier(burst_carrier), .burst_psk(burst_psk), .burst_number(burst_number), .write_valid(write_valid),
    .write_address(write_address), .write_data(write_data), .busy(busy[1]), .active(active[1]),
    .soft_data(soft_data[1]), .soft_valid(soft_valid[1]), .soft_ready(soft_ready)
  );

  // OUTPUTS AND SRAM PINS
  always_comb begin
    if (started) begin
      assert (busy[0] == busy[1]);
      assert (active[0] == active[1]);
      assert (soft_valid[0] == soft_valid[1]);
      assert (soft_data[0] == soft_data[1]);
      for (int s = 0; s < 2; s++) begin
        assert (gold.ram_enable[s] == gate.ram_enable[s]);
        if (gold.ram_enable[s]) begin
          assert (gold.ram_write[s] == gate.ram_write[s]);
          assert (gold.ram_address[s] == gate.ram_address[s]);
        end
      end
    end
  end

endmodule
