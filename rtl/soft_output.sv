// Soft-output store, ping-pong by burst, drained in symbol order.
module soft_output (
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
  output logic [1:0]  busy,
  output logic        active,
  output logic [23:0] soft_data,
  output logic        soft_valid,
  input  logic        soft_ready
);

  localparam int BURST_WORDS = 116;
  localparam int FIFO_DEPTH = 4;

  // SLOT STATE
  logic [1:0] complete;
  logic       tag_carrier [2];
  logic       tag_psk [2];
  logic [7:0] tag_number [2];

  logic       read_slot;
  logic [6:0] read_index;
  logic [7:0] read_address;
  logic       read_issue;
  logic       read_final;
  logic       leave_last;
  logic       out_slot;
  logic       out_last;

  assign read_final = read_index == 7'(BURST_WORDS - 1);
  assign leave_last = soft_valid && soft_ready && out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      complete <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (burst_begin && write_slot == 1'(s)) begin
          busy[s] <= 1'b1;
        end else if (leave_last && out_slot == 1'(s)) begin
          busy[s] <= 1'b0;
        end
        if (burst_done && write_slot == 1'(s)) begin
          complete[s] <= 1'b1;
        end else if (read_issue && read_final && read_slot == 1'(s)) begin
          complete[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_done) begin
      tag_carrier[write_slot] <= burst_carrier;
      tag_psk[write_slot] <= burst_psk;
      tag_number[write_slot] <= burst_number;
    end
  end

  // DRAIN READS
  logic [2:0] fifo_count;
  logic       issued_valid;
  logic       issued_slot;
  logic [6:0] issued_index;
  logic       data_valid;
  logic       data_slot;
  logic [6:0] data_index;

  assign read_issue = complete[read_slot]
                   && 3'(fifo_count) + 3'(issued_valid) + 3'(data_valid) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_index <= '0;
      read_address <= 8'd3;
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issued_valid <= read_issue;
      data_valid <= issued_valid;
      if (!complete[read_slot]) begin
        read_index <= '0;
        read_address <= 8'd3;
      end else if (read_issue) begin
        if (read_final) begin
          read_slot <= ~read_slot;
          read_index <= '0;
          read_address <= 8'd3;
        end else begin
          read_index <= read_index + 1'b1;
          read_address <= (read_address == 8'd60) ? 8'd87 : read_address + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_slot <= read_slot;
    issued_index <= read_index;
    data_slot <= issued_slot;
    data_index <= issued_index;
  end

  // SRAMS
  logic [1:0]  ram_write;
  logic [1:0]  ram_enable;
  logic [7:0]  ram_address [2];
  logic [31:0] ram_data [2];
  logic [31:0] ram_output [2];
  logic [1:0]  ram_pending;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_write[s] = write_valid && write_slot == 1'(s);
      ram_enable[s] = ram_write[s] || (read_issue && read_slot == 1'(s));
      ram_address[s] = ram_write[s] ? write_address : read_address;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ram
    sram_256x32 u_ram (
      .clk(clk),
      .enable(ram_enable[s]),
      .write(ram_write[s]),
      .address(ram_address[s]),
      .write_data({14'd0, write_data}),
      .read_data(ram_data[s])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_pending <= '0;
    end else begin
      ram_pending <= ram_enable & ~ram_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (ram_pending[s]) begin
        ram_output[s] <= ram_data[s];
      end
    end
  end

  // WORD FORMAT
  logic [23:0] data_word;
  logic        data_last;

  always_comb begin
    data_last = data_index == 7'(BURST_WORDS - 1);
    data_word[17:0] = ram_output[data_slot][17:0];
    data_word[18] = tag_carrier[data_slot];
    data_word[19] = tag_psk[data_slot];
    data_word[20] = data_index == '0;
    data_word[21] = data_last;
    data_word[23:22] = (data_index < 7'd4) ? tag_number[data_slot][2*data_index[1:0] +: 2] : 2'd0;
  end

  // OUTPUT FIFO
  logic [25:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        fifo_pop;

  assign fifo_pop = fifo_count != '0 && (!soft_valid || soft_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
      soft_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 3'(data_valid) - 3'(fifo_pop);
      if (data_valid) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
        soft_valid <= 1'b1;
      end else if (soft_ready) begin
        soft_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      fifo[fifo_write] <= {data_slot, data_last, data_word};
    end
    if (fifo_pop) begin
      {out_slot, out_last, soft_data} <= fifo[fifo_read];
    end
  end

  // CLOCK ENABLE
  assign active = burst_begin || busy != '0;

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

  // PORT CONFLICT CHECK
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(ram_write[s] && read_issue && read_slot == 1'(s)))
          else $error("soft_output: drain read and soft write collide in slot %0d", s);
      end
    end
  end
`endif

endmodule
