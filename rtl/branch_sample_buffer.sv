// Ping-pong sample buffer of two timeslots.
module branch_sample_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  // REQUEST REGISTERS
  // The intake only writes the open half and reads only go to the oldest
  // complete half, so the two never meet on one SRAM.
  logic [1:0]       enable_q;
  logic [1:0]       write_q;
  logic [1:0][7:0]  address_q;
  logic [63:0]      write_data_q;
  logic             data_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 2'b00;
      write_q <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        enable_q[half] <= write_valid && write_half == half[0] || read_valid && read_half == half[0];
        write_q[half] <= write_valid && write_half == half[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      address_q[half] <= write_valid && write_half == half[0] ? write_address : read_address;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  // SRAMS
  logic [1:0][63:0] sram_data;

  for (genvar half = 0; half < 2; half++) begin : g_sram
    sram_256x64 u_sram (
      .clk(clk),
      .enable(enable_q[half]),
      .write(write_q[half]),
      .address(address_q[half]),
      .write_data(write_data_q),
      .read_data(sram_data[half])
    );
  end

  // READ DATA REGISTERS
  // The SRAM output has 5.5 ns clock-to-output at the slow corner, so it goes
  // into these registers with no logic in between. Each one is loaded through
  // its own clock gate instead of an enable multiplexer.
  logic [1:0]       capture_q;
  logic             select_q;
  logic             capture_clk0;
  logic             capture_clk1;
  logic [63:0]      data0_q;
  logic [63:0]      data1_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_q <= 2'b00;
      select_q <= 1'b0;
    end else begin
      capture_q <= enable_q & ~write_q;
      if (capture_q != 2'b00) begin
        select_q <= capture_q[1];
      end
    end
  end

  clock_gate u_read_gate0 (
    .clk(clk),
    .enable(capture_q[0]),
    .scan_en(scan_en),
    .gated_clk(capture_clk0)
  );

  clock_gate u_read_gate1 (
    .clk(clk),
    .enable(capture_q[1]),
    .scan_en(scan_en),
    .gated_clk(capture_clk1)
  );

  always_ff @(posedge capture_clk0) begin
    data0_q <= sram_data[0];
  end

  always_ff @(posedge capture_clk1) begin
    data1_q <= sram_data[1];
  end

  assign read_data = select_q ? data1_q : data0_q;

endmodule
