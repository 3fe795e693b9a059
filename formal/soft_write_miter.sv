// The top's burst control and trellis, wired as in the top, with the
// partitions replaced by the batch timing of the interface. The traceback
// must write and end a burst only in the soft slot of a burst that has begun
// and not yet ended.
`ifndef SEQUENCER
`define SEQUENCER burst_sequencer_mutant
`endif
`ifndef TRACEBACK
`define TRACEBACK traceback_unit
`endif
`ifndef ACS
`define ACS acs_unit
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

  `ACS u_acs (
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

  `TRACEBACK u_traceback (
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

  // BURST INVARIANTS
  // Each step is followed through the trellis by its age since surv_valid.
  // These hold in every reachable state and make the two checks below
  // inductive.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] ESTIMATE = 4'd3;
  localparam logic [3:0] SEGMENT_START = 4'd6;
  localparam logic [3:0] STEPS = 4'd7;
  localparam logic [3:0] TAIL = 4'd8;

  logic [10:0] step_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_age <= '0;
    end else begin
      step_age <= {step_age[9:0], surv_valid};
    end
  end

  logic [3:0] state;
  logic       in_burst;
  logic       in_trellis;
  logic [4:0] in_flight;
  logic       trellis_idle;
  logic       survivor_idle;
  logic       traceback_busy;
  logic       traceback_idle;

  assign state = 4'(u_sequencer.state);
  assign in_burst = state >= ESTIMATE && state <= TAIL;
  assign in_trellis = state >= SEGMENT_START && state <= TAIL;

  always_comb begin
    in_flight = 5'(surv_valid);
    for (int age = 0; age <= 10; age++) begin
      if (age <= (psk ? 10 : 7)) begin
        in_flight = in_flight + 5'(step_age[age]);
      end
    end
  end

  assign trellis_idle = !surv_valid && step_age == '0 && u_adder.input_valid == '0 && !u_adder.sum_valid
                     && !u_acs.add_valid && !u_acs.compare_valid && !u_acs.select_valid && !u_acs.gmsk_valid
                     && !u_acs.margin_valid;
  assign survivor_idle = u_survivor.write_remaining == '0 && !u_survivor.segment_written;
  assign traceback_busy = u_traceback.phase != 2'd0 || u_traceback.issued_valid || u_traceback.data_valid
                       || soft_write;
  assign traceback_idle = !traceback_busy && u_traceback.pending == '0 && !u_traceback.read_enable && !burst_done;

  always_comb begin
    if (started && rst_n) begin
      // sequencer
      assert (state <= TAIL);
      assert (u_sequencer.burst_active == (state != IDLE && state != 4'd1));
      assert (!burst_begin || state == ESTIMATE);
      assert (open_burst == ((in_burst && !burst_begin) ? 2'(1) << write_slot : 2'b00));
      assert (step_history == step_age[5:0]);
      assert (!surv_valid || state == STEPS);
      if (!in_trellis) begin
        assert (trellis_idle && survivor_idle && traceback_idle);
      end

      // steps in flight
      if (state == STEPS || state == TAIL) begin
        assert (u_sequencer.last_step == ((!psk && !u_sequencer.segment) ? 6'd61 : 6'd60));
        assert (u_sequencer.steps_issued <= u_sequencer.last_step + 6'd1);
        assert (u_sequencer.steps_done <= u_sequencer.steps_issued);
        assert (u_sequencer.steps_issued == u_sequencer.steps_done + 6'(in_flight));
        assert (u_survivor.last_step == u_sequencer.last_step);
        assert (u_survivor.fill_segment == u_sequencer.segment);
        assert (u_survivor.fill_step + 6'(!psk && step_age[8]) == u_sequencer.steps_done);
      end
      if (state == SEGMENT_START || state == TAIL) begin
        assert (!surv_valid && step_age[7:0] == '0 && (!psk || step_age[10:8] == '0));
      end
      if (state == TAIL) begin
        assert (u_sequencer.segment);
        assert (u_survivor.write_remaining == '0 || u_survivor.write_last && u_survivor.write_segment
                || !psk && step_age[8] && u_survivor.write_remaining == 3'd1);
        assert (u_sequencer.steps_done == u_sequencer.last_step + 6'd1);
      end
      assert (u_sequencer.gap_count <= 3'd4);
      if (psk) begin
        assert (in_flight <= 5'd1);
        assert (u_adder.input_valid == {4{|step_age[6:3]}});
        assert (u_adder.sum_valid == |step_age[7:4]);
        assert (u_acs.batch == {step_age[6] || step_age[7], step_age[5] || step_age[7]});
        assert (u_acs.add_valid == |step_age[8:5]);
        assert (u_acs.add_batch == {step_age[7] || step_age[8], step_age[6] || step_age[8]});
        assert (u_acs.compare_valid == |step_age[9:6]);
        assert (u_acs.compare_batch == {step_age[8] || step_age[9], step_age[7] || step_age[9]});
        assert (u_acs.select_valid == |step_age[10:7]);
        if (u_acs.select_valid) begin
          assert (u_acs.select_batch == {step_age[9] || step_age[10], step_age[8] || step_age[10]});
        end
        assert (!u_acs.gmsk_valid && !u_acs.margin_valid);
      end else begin
        assert (({step_age, surv_valid} & ({step_age, surv_valid} >> 1)) == '0);
        assert (({step_age, surv_valid} & ({step_age, surv_valid} >> 2)) == '0);
        if (state == STEPS) begin
          assert (!surv_valid || u_sequencer.gap_count == 3'd2);
          assert (!step_age[0] || u_sequencer.gap_count == 3'd1);
        end
        assert (u_adder.input_valid == {4{step_age[3] || step_age[4]}});
        assert (u_adder.sum_valid == (step_age[4] || step_age[5]));
        assert (u_acs.batch == 2'(step_age[5]));
        assert (u_acs.add_valid == (step_age[5] || step_age[6]));
        assert (u_acs.add_batch == 2'(step_age[6]));
        assert (u_acs.gmsk_valid == (step_age[6] || step_age[7]));
        if (u_acs.gmsk_valid) begin
          assert (u_acs.gmsk_batch == 2'(step_age[7]));
        end
        assert (u_acs.margin_valid == (step_age[7] || step_age[8]));
        if (u_acs.margin_valid) begin
          assert (u_acs.margin_batch == 2'(step_age[8]));
        end
        assert (!u_acs.compare_valid && !u_acs.select_valid);
      end

      // survivor writes
      if (u_survivor.write_remaining != '0) begin
        assert (u_survivor.write_remaining <= (psk ? 3'd4 : 3'd3));
        if (u_survivor.write_segment) begin
          assert (u_sequencer.segment && (state == STEPS || state == TAIL));
          assert (!u_survivor.write_last || state == TAIL);
          assert (u_traceback.pending[1] == 1'b0);
          assert (!(traceback_busy && u_traceback.active_segment));
        end else begin
          assert (traceback_idle);
          if (u_survivor.write_last) begin
            assert (u_sequencer.segment);
            assert (state == SEGMENT_START || state == STEPS && u_sequencer.steps_issued == '0
                    && u_sequencer.gap_count == u_survivor.write_remaining + 3'd1);
          end
          assert (u_survivor.write_last || !u_sequencer.segment
                  || state == SEGMENT_START && !psk && step_age[8] && u_survivor.write_remaining == 3'd1);
        end
      end
      if (u_survivor.segment_written) begin
        if (u_survivor.written_segment) begin
          assert (state == TAIL && u_traceback.pending[1] == 1'b0);
          assert (!(traceback_busy && u_traceback.active_segment));
        end else begin
          assert (traceback_idle);
          assert (u_sequencer.segment && state == STEPS && u_sequencer.steps_issued == '0);
          assert (u_sequencer.gap_count == 3'd1);
        end
      end
      if (state == STEPS && !u_sequencer.segment || state == SEGMENT_START) begin
        assert (traceback_idle);
      end

      // traceback
      if (u_traceback.pending[0]) begin
        assert (!traceback_busy && !u_traceback.read_enable && !burst_done && !u_traceback.pending[1]);
        assert (u_sequencer.segment && state == STEPS && survivor_idle);
        assert (u_sequencer.steps_issued == '0 && u_sequencer.gap_count == '0);
      end
      if (u_traceback.pending[1]) begin
        assert (state == TAIL && trellis_idle && survivor_idle && !u_traceback.pending[0]);
      end
      if (traceback_busy || u_traceback.read_enable) begin
        assert (u_sequencer.segment && (state == STEPS || state == TAIL));
        if (u_traceback.active_segment) begin
          assert (state == TAIL && trellis_idle && survivor_idle && u_traceback.pending == '0);
        end else begin
          assert (u_traceback.pending[0] == 1'b0);
          assert (!(u_survivor.write_remaining != '0 && !u_survivor.write_segment));
        end
      end
      if (u_traceback.phase == 2'd0) begin
        assert (!u_traceback.read_enable && !u_traceback.issued_valid && !u_traceback.data_valid);
      end
      if (u_traceback.data_valid && u_traceback.data_last) begin
        assert (!u_traceback.read_enable && !u_traceback.issued_valid);
      end
      if (burst_done) begin
        assert (state == TAIL && trellis_idle && survivor_idle && u_traceback.pending == '0);
        assert (u_traceback.phase == 2'd0 && u_traceback.active_segment);
      end
    end
  end

  // 8PSK SELECTS AND GMSK READS
  // path_next[11] holds a GMSK state, which the 8PSK selects never write.
  // After an 8PSK select, no GMSK batch-0 add may read it through lanes 13
  // and 15 before a segment start has set it again.
`ifdef PATH_READ
  logic psk_selected;

  always_ff @(posedge clk_trellis) begin
    psk_selected <= !segment_init && (psk_selected || u_acs.compare_valid);
  end

  always_comb begin
    if (started && rst_n && (state == STEPS || state == TAIL)) begin
      assert (psk || !psk_selected);
      assert (u_acs.g_lane[13].operand_select[1] == (!psk && u_acs.batch == '0));
      assert (u_acs.g_lane[15].operand_select[1] == (!psk && u_acs.batch == '0));
    end
    if (started && psk_selected && u_acs.sum_valid) begin
      assert (!u_acs.g_lane[13].operand_select[1] && !u_acs.g_lane[15].operand_select[1]);
    end
  end
`endif

  // CHECKS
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
