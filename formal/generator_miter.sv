// Metric generator against a second copy, same inputs, from reset. With
// CODE_USE the second copy sees another training code outside a segment
// start, with READ_USE other read data outside the third cycle after each of
// its reads, and with DECISION_USE other decisions outside a step pulse.
// UNIT_CLOCK adds the metric units' clock enable around each bm_valid.
`ifndef GATE_GENERATOR
`define GATE_GENERATOR branch_metric_generator_mutant
`endif

module generator_miter
  import redonda_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  start,
  input  logic                  carrier,
  input  logic [2:0]            code,
  input  logic [2:0]            other_code,
  input  logic                  decide,
  input  logic                  decide_psk,
  input  logic                  table_done,
  input  logic [4:0][7:0][17:0] psk_table,
  input  logic                  seg_start,
  input  logic                  seg,
  input  logic                  surv_valid,
  input  logic [23:0]           surv_dec,
  input  logic [23:0]           other_dec,
  input  logic [63:0]           read_data,
  input  logic [63:0]           other_data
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

  // COPIES
  logic [2:0]  gate_code;
  logic [23:0] gate_dec;

`ifdef CODE_USE
  assign gate_code = seg_start ? code : other_code;
`else
  assign gate_code = code;
`endif

`ifdef DECISION_USE
  assign gate_dec = surv_valid ? surv_dec : other_dec;
`else
  assign gate_dec = surv_dec;
`endif

  logic [2:0]           taken;
  logic [63:0]          gate_data;
  logic                 read_valid [2];
  logic [7:0]           read_address [2];
  logic                 unit_enable [2];
  logic [7:0][19:0]     partial_table [2];
  logic [7:0][21:0]     feedback_table [2];
  logic                 est_ready [2];
  logic                 bm_valid [2];

  branch_metric_generator gold (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(code),
    .decide(decide), .decide_psk(decide_psk), .table_done(table_done), .psk_table(psk_table),
    .seg_start(seg_start), .seg(seg), .surv_valid(surv_valid), .surv_dec(surv_dec),
    .read_valid(read_valid[0]), .read_address(read_address[0]), .read_data(read_data),
    .unit_enable(unit_enable[0]), .partial_table(partial_table[0]), .feedback_table(feedback_table[0]),
    .est_ready(est_ready[0]), .bm_valid(bm_valid[0])
  );

  always_ff @(posedge clk) begin
    taken <= reset_n ? {taken[1:0], read_valid[0]} : 3'b000;
  end

`ifdef READ_USE
  assign gate_data = taken[2] ? read_data : other_data;
`else
  assign gate_data = read_data;
`endif

  `GATE_GENERATOR gate (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(gate_code),
    .decide(decide), .decide_psk(decide_psk), .table_done(table_done), .psk_table(psk_table),
    .seg_start(seg_start), .seg(seg), .surv_valid(surv_valid), .surv_dec(gate_dec),
    .read_valid(read_valid[1]), .read_address(read_address[1]), .read_data(gate_data),
    .unit_enable(unit_enable[1]), .partial_table(partial_table[1]), .feedback_table(feedback_table[1]),
    .est_ready(est_ready[1]), .bm_valid(bm_valid[1])
  );

  // STATE
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  always_comb begin
    `SAME(fetching_q);
    `SAME(fetch_address_q);
    `SAME(pending_q);
    `SAME(stored_q);
    `SAME(return_q);
    `SAME(write_pointer_q);
    `SAME(read_pointer_q);
    `SAME(priming_q);
    `SAME(table_ready_q);
    `SAME(est_ready);
    `SAME(batching_q);
    `SAME(batch_q);
    `SAME(issue_q);
    `SAME(bm_valid);
    `SAME(queue_q);
    `SAME(partial_table);
    `SAME(history1_q);
    `SAME(history2_q);
    `SAME(feedback_table);
`ifdef READ_USE
    if (started) begin
      assert ((gold.return_q & ~taken) == 3'b000);
    end
`endif
  end

  // UNIT CLOCK
  // A metric register loads at the end of each issue_q cycle for the bm_valid
  // cycle that follows, from the magnitude_q loaded one edge before.
  logic enabled_q;
  logic issue_history;

  always_ff @(posedge clk) begin
    enabled_q <= unit_enable[0];
    issue_history <= gold.issue_q;
  end

`ifdef UNIT_CLOCK
  always_comb begin
    if (started) begin
      if (gold.issue_q) begin
        assert (unit_enable[0] && enabled_q);
      end
      if (reset_n) begin
        assert (bm_valid[0] == issue_history);
      end
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    if (started) begin
      assert (read_valid[0] == read_valid[1]);
      assert (read_address[0] == read_address[1]);
      assert (unit_enable[0] == unit_enable[1]);
      assert (partial_table[0] == partial_table[1]);
      assert (feedback_table[0] == feedback_table[1]);
      assert (est_ready[0] == est_ready[1]);
      assert (bm_valid[0] == bm_valid[1]);
    end
  end

endmodule
