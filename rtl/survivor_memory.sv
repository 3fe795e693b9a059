// Survivor store, one SRAM per trellis segment.
module survivor_memory
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psk,
  input  logic        segment_init,
  input  logic        segment,
  input  logic        capture,
  input  logic [31:0] survivor_word [4],
  output logic        segment_written,
  output logic        written_segment,
  input  logic        read_enable,
  input  logic        read_segment,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data [2]
);

  localparam int PSK_SEGMENT_STEPS = 61;
  localparam int GMSK_FIRST_SEGMENT_STEPS = 62;

  // STEP COUNT
  logic       fill_segment;
  logic [5:0] fill_step;
  logic [5:0] last_step;
  logic [7:0] fill_base;
  logic [2:0] step_words;

  assign step_words = psk ? 3'd4 : 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_segment <= 1'b0;
      fill_step <= '0;
      last_step <= '0;
      fill_base <= '0;
    end else if (segment_init) begin
      fill_segment <= segment;
      fill_step <= '0;
      fill_base <= '0;
      if (!psk && !segment) begin
        last_step <= 6'(GMSK_FIRST_SEGMENT_STEPS - 1);
      end else begin
        last_step <= 6'(PSK_SEGMENT_STEPS - 1);
      end
    end else if (capture) begin
      fill_step <= fill_step + 1'b1;
      fill_base <= fill_base + 8'(step_words);
    end
  end

  // WRITE BUFFER
  logic [31:0] write_buffer [4];
  logic [2:0]  write_remaining;
  logic [7:0]  write_address;
  logic        write_segment;
  logic        write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_remaining <= '0;
      write_segment <= 1'b0;
      write_last <= 1'b0;
      segment_written <= 1'b0;
      written_segment <= 1'b0;
    end else begin
      segment_written <= write_last && write_remaining == 3'd1;
      if (write_last && write_remaining == 3'd1) begin
        written_segment <= write_segment;
      end
      if (capture) begin
        write_remaining <= step_words;
        write_segment <= fill_segment;
        write_last <= fill_step == last_step;
      end else if (write_remaining != '0) begin
        write_remaining <= write_remaining - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      write_buffer <= survivor_word;
      write_address <= fill_base;
    end else if (write_remaining != '0) begin
      write_buffer[0] <= write_buffer[1];
      write_buffer[1] <= write_buffer[2];
      write_buffer[2] <= write_buffer[3];
      write_address <= write_address + 1'b1;
    end
  end

  // SRAMS
  logic [1:0] ram_write;
  logic [1:0] ram_enable;
  logic [7:0] ram_address [2];
  logic [31:0] ram_data [2];
  logic [1:0] read_pending;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_write[s] = write_remaining != '0 && write_segment == 1'(s);
      ram_enable[s] = ram_write[s] || (read_enable && read_segment == 1'(s));
      ram_address[s] = ram_write[s] ? write_address : read_address;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ram
    sram_256x32 u_ram (
      .clk(clk),
      .enable(ram_enable[s]),
      .write(ram_write[s]),
      .address(ram_address[s]),
      .write_data(write_buffer[0]),
      .read_data(ram_data[s])
    );
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        read_pending[s] <= ram_enable[s] & ~ram_write[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_pending[s]) begin
        read_data[s] <= ram_data[s];
      end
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

  // PORT CONFLICT CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(ram_write[s] && read_enable && read_segment == 1'(s)))
          else $error("survivor_memory: read and write collide on segment %0d", s);
      end
      assert (!(capture && write_remaining > 3'd1))
        else $error("survivor_memory: step captured before the previous one was written");
    end
  end
`endif

endmodule
