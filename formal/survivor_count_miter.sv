// Survivor store against its mutant, same inputs, from reset.
module survivor_count_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psk,
  input  logic        segment_init,
  input  logic        segment,
  input  logic        capture,
  input  logic [31:0] survivor_word [4],
  input  logic        read_enable,
  input  logic        read_segment,
  input  logic [7:0]  read_address
);

  logic        gold_written;
  logic        gold_segment;
  logic        gate_written;
  logic        gate_segment;
  logic [31:0] gold_data [2];
  logic [31:0] gate_data [2];

  survivor_memory gold (
    .clk(clk), .rst_n(rst_n), .psk(psk), .segment_init(segment_init), .segment(segment),
    .capture(capture), .survivor_word(survivor_word), .segment_written(gold_written),
    .written_segment(gold_segment), .read_enable(read_enable), .read_segment(read_segment),
    .read_address(read_address), .read_data(gold_data)
  );

  survivor_memory_mutant gate (
    .clk(clk), .rst_n(rst_n), .psk(psk), .segment_init(segment_init), .segment(segment),
    .capture(capture), .survivor_word(survivor_word), .segment_written(gate_written),
    .written_segment(gate_segment), .read_enable(read_enable), .read_segment(read_segment),
    .read_address(read_address), .read_data(gate_data)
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

  // OUTPUTS AND SRAM PINS
  // The SRAMs are cut out, so read_data is compared through the pins that
  // feed them.
  always_comb begin
    assert (gold_written == gate_written);
    assert (gold_segment == gate_segment);
    for (int s = 0; s < 2; s++) begin
      assert (gold.ram_enable[s] == gate.ram_enable[s]);
      assert (gold.ram_write[s] == gate.ram_write[s]);
      assert (!gold.ram_enable[s] || gold.ram_address[s] == gate.ram_address[s]);
      assert (!gold.ram_write[s] || gold.write_buffer[0] == gate.write_buffer[0]);
    end
  end

endmodule
