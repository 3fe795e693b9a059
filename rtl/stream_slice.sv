// Full skid buffer register slice for a valid/ready stream.
module stream_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             accept;
  logic             out_load;

  assign accept = in_valid & in_ready;
  assign out_load = ~out_valid | out_ready;

  // CONTROL
  // Ready is a register, so it stays low through reset and never follows in_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= ~skid_valid;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_load && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
