// Modulation decision from the four partitions' residual energies.
module modulation_detector
  import redonda_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                residual_valid,
  input  logic [RESIDUAL_WIDTH-1:0] residual_gmsk [4],
  input  logic [RESIDUAL_WIDTH-1:0] residual_psk [4],
  input  logic                      decide,
  input  logic signed [7:0]         bias,
  output logic                      mod_valid,
  output logic                      mod_psk
);

  localparam int PAIR_WIDTH = RESIDUAL_WIDTH + 1;
  localparam int TOTAL_WIDTH = RESIDUAL_WIDTH + 2;
  localparam int COMPARE_WIDTH = TOTAL_WIDTH + 3;

  logic [RESIDUAL_WIDTH-1:0] energy_gmsk [4];
  logic [RESIDUAL_WIDTH-1:0] energy_psk [4];
  logic [PAIR_WIDTH-1:0]     pair_gmsk [2];
  logic [PAIR_WIDTH-1:0]     pair_psk [2];
  logic [TOTAL_WIDTH-1:0]    total_gmsk;
  logic [TOTAL_WIDTH-1:0]    total_psk;
  logic                      pair_valid;
  logic                      total_valid;

  logic signed [COMPARE_WIDTH-1:0] psk_side;
  logic signed [COMPARE_WIDTH-1:0] gmsk_side;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (residual_valid[b]) begin
        energy_gmsk[b] <= residual_gmsk[b];
        energy_psk[b] <= residual_psk[b];
      end
    end
  end

  // SUM TREE
  always_ff @(posedge clk) begin
    if (decide) begin
      pair_gmsk[0] <= PAIR_WIDTH'(energy_gmsk[0]) + PAIR_WIDTH'(energy_gmsk[1]);
      pair_gmsk[1] <= PAIR_WIDTH'(energy_gmsk[2]) + PAIR_WIDTH'(energy_gmsk[3]);
      pair_psk[0] <= PAIR_WIDTH'(energy_psk[0]) + PAIR_WIDTH'(energy_psk[1]);
      pair_psk[1] <= PAIR_WIDTH'(energy_psk[2]) + PAIR_WIDTH'(energy_psk[3]);
    end
    if (pair_valid) begin
      total_gmsk <= TOTAL_WIDTH'(pair_gmsk[0]) + TOTAL_WIDTH'(pair_gmsk[1]);
      total_psk <= TOTAL_WIDTH'(pair_psk[0]) + TOTAL_WIDTH'(pair_psk[1]);
    end
  end

  // DECISION
  // The 8PSK energy is doubled because its rotation halves the sample power.
  assign psk_side = $signed({2'b0, total_psk, 1'b0}) + COMPARE_WIDTH'($signed({bias, 8'd0}));
  assign gmsk_side = $signed({3'b0, total_gmsk});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
      mod_valid <= 1'b0;
      mod_psk <= 1'b0;
    end else begin
      pair_valid <= decide;
      total_valid <= pair_valid;
      mod_valid <= total_valid;
      if (total_valid) begin
        mod_psk <= psk_side < gmsk_side;
      end
    end
  end

endmodule
