// The top's burst control and trellis, wired as in the top, with the
// partitions replaced by the batch timing of the interface. The traceback
// must write and end a burst only in the soft slot of a burst that has begun
// and not yet ended.
`ifndef SEQUENCER
`define SEQUENCER burst_sequencer_mutant
`endif

module soft_write_miter
  import redonda_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                est_ts_valid,
  input  logic [7:0]                est_ts_number [4],
  input  logic [3:0]                est_ts_bad,
  input  logic [2:0]                cfg_code0,
  input  logic [2:0]                cfg_code1,
  input  logic [7:0]                cfg_bias,
  input  logic [3:0]                est_res_valid,
  input  logic [3:0]                est_ready,
  input  logic                      mod_valid,
  input  logic                      mod_psk,
  input  logic [BM_BUS_WIDTH-1:0]   bm_data [4],
  input  logic                      soft_ready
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

  // TWO TIMESLOTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assume (!(u_sequencer.ts_valid[b] && !u_sequencer.pop[b] && u_sequencer.queue_count[b] == 2'd2));
    end
  end

  // PARTITIONS
  // A step pulse at the partition pins in cycle t gives batch i in cycle
  // t + 3 + i, four batches for 8PSK and two for GMSK.
  logic [3:0]  bst_release;
  logic        bst_start;
  logic        bst_carrier;
  logic [2:0]  cfg_code;
  logic        bst_decide;
  logic        bst_mod;
  logic        bst_seg_start;
  logic        bst_seg;
  logic        surv_valid;
  logic        psk;
  logic [5:0]  step_history;
  logic        bm_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_history <= '0;
    end else begin
      step_history <= {step_history[4:0], surv_valid};
    end
  end

  assign bm_valid = step_history[2] || step_history[3] || psk && (step_history[4] || step_history[5]);

  // CLOCK GATES
  logic burst_active;
  logic soft_active;
  logic clk_trellis;
  logic clk_soft;

  clock_gate u_gate_trellis (.clk(clk), .enable(burst_active | ~rst_n), .scan_en(1'b0), .gated_clk(clk_trellis));
  clock_gate u_gate_soft (.clk(clk), .enable(soft_active | ~rst_n), .scan_en(1'b0), .gated_clk(clk_soft));

  // SEQUENCER
  logic        decide;
  logic [7:0]  bias;
  logic [25:0] training;
  logic        segment_init;
  logic        segment;
  logic [3:0]  start_state;
  logic        issue;
  logic        issue_first;
  logic [2:0]  first_decision;
  logic        step_done;
  logic        burst_begin;
  logic        write_slot;
  logic        burst_carrier;
  logic [7:0]  burst_number;
  logic        burst_done;
  logic [1:0]  soft_busy;

  `SEQUENCER u_sequencer (.*);

  // TRELLIS
  logic                  sum_valid;
  logic [SUM_WIDTH-1:0]  sum_data [LANES];
  logic                  capture;
  logic [31:0]           survivor_word [4];
  logic [PATH_WIDTH-1:0] path_zero;
  logic [PATH_WIDTH-1:0] path_eight;
  logic [23:0]           surv_dec;
  logic                  segment_written;
  logic                  written_segment;
  logic                  survivor_read;
  logic                  survivor_read_segment;
  logic [7:0]            survivor_address;
  logic [31:0]           survivor_data [2];
  logic                  soft_write;
  logic [7:0]            soft_address;
  logic [17:0]           soft_value;

  metric_adder u_adder (
    .clk(clk_trellis), .rst_n(rst_n), .bm_valid({4{bm_valid}}), .bm_data(bm_data), .sum_valid(sum_valid),
    .sum_data(sum_data)
  );

  acs_unit u_acs (
    .clk(clk_trellis), .rst_n(rst_n), .psk(psk), .segment_init(segment_init), .start_state(start_state),
    .issue(issue), .issue_first(issue_first), .first_decision(first_decision), .sum_valid(sum_valid),
    .sum_data(sum_data), .surv_dec(surv_dec), .step_done(step_done), .capture(capture),
    .survivor_word(survivor_word), .path_zero(path_zero), .path_eight(path_eight)
  );

  survivor_memory u_survivor (
    .clk(clk_trellis), .rst_n(rst_n), .psk(psk), .segment_init(segment_init), .segment(segment),
    .capture(capture), .survivor_word(survivor_word), .segment_written(segment_written),
    .written_segment(written_segment), .read_enable(survivor_read), .read_segment(survivor_read_segment),
    .read_address(survivor_address), .read_data(survivor_data)
  );

  traceback_unit u_traceback (
    .clk(clk_trellis), .rst_n(rst_n), .psk(psk), .training(training), .segment_written(segment_written),
    .written_segment(written_segment), .path_zero(path_zero), .path_eight(path_eight),
    .read_enable(survivor_read), .read_segment(survivor_read_segment), .read_address(survivor_address),
    .read_data(survivor_data), .write_valid(soft_write), .write_address(soft_address), .write_data(soft_value),
    .burst_done(burst_done)
  );

  // SOFT STORE
  soft_output u_soft (
    .clk(clk_soft), .rst_n(rst_n), .burst_begin(burst_begin), .write_slot(write_slot), .burst_done(burst_done),
    .burst_carrier(burst_carrier), .burst_psk(psk), .burst_number(burst_number), .write_valid(soft_write),
    .write_address(soft_address), .write_data(soft_value), .busy(soft_busy), .active(soft_active),
    .soft_data(), .soft_valid(), .soft_ready(soft_ready)
  );

  // SOFT SLOTS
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
    if (started && rst_n) begin
      if (burst_begin) begin
        assert (!soft_busy[write_slot]);
      end
      if (soft_write || burst_done) begin
        assert (open_burst[write_slot]);
      end
    end
  end

endmodule
