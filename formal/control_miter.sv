// The top's burst control, modulation decision and soft store against a
// mutant copy, wired as in the top, with the partitions and the trellis cut.
module control_miter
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
  input  logic [RESIDUAL_WIDTH-1:0] est_res_gmsk [4],
  input  logic [RESIDUAL_WIDTH-1:0] est_res_psk [4],
  input  logic [3:0]                est_ready,
  input  logic                      step_done,
  input  logic                      burst_done,
  input  logic                      write_valid,
  input  logic [7:0]                write_address,
  input  logic [17:0]               write_data,
  input  logic                      soft_ready,
  input  logic [7:0]                other_number [4],
  input  logic [3:0]                other_bad,
  input  logic [2:0]                other_code0,
  input  logic [2:0]                other_code1,
  input  logic [7:0]                other_bias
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

  // RESET HISTORY
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // TWO TIMESLOTS
  // A partition holds two timeslots, so its close reports never overfill the
  // sequencer's queue of two.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assume (!(gold.g_sequencer.u_sequencer.ts_valid[b] && !gold.g_sequencer.u_sequencer.pop[b]
                && gold.g_sequencer.u_sequencer.queue_count[b] == 2'd2));
    end
  end

  // COPIES
  // With DONT_CARE_TS the second copy sees other values on the close report
  // whenever est_ts_valid is low, as a partition whose report holds no value
  // outside its valid cycle.
  logic [7:0] gate_number [4];
  logic [3:0] gate_bad;
  logic [2:0] gate_code0;
  logic [2:0] gate_code1;
  logic [7:0] gate_bias;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      gate_number[b] = est_ts_number[b];
      gate_bad[b] = est_ts_bad[b];
`ifdef DONT_CARE_TS
      if (!est_ts_valid[b]) begin
        gate_number[b] = other_number[b];
        gate_bad[b] = other_bad[b];
      end
`endif
    end
    gate_code0 = cfg_code0;
    gate_code1 = cfg_code1;
    gate_bias = cfg_bias;
`ifdef DONT_CARE_TS
    if (!est_ts_valid[0]) begin
      gate_code0 = other_code0;
      gate_code1 = other_code1;
      gate_bias = other_bias;
    end
`endif
  end

  control_copy #(.MUTANT(0)) gold (.*);
  control_copy #(.MUTANT(1)) gate (.*, .est_ts_number(gate_number), .est_ts_bad(gate_bad), .cfg_code0(gate_code0),
                                   .cfg_code1(gate_code1), .cfg_bias(gate_bias));

  // STATE
  // Every register of the two copies holds the same value, which makes the
  // comparison inductive. The copies start alike from any state. The mutated
  // register, and those that the cut SRAMs feed, are left out or compared
  // where they are used.
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  always_comb begin
    begin
      `SAME(g_sequencer.u_sequencer.state);
      `SAME(g_sequencer.u_sequencer.ts_valid);
`ifndef DONT_CARE_TS
      `SAME(g_sequencer.u_sequencer.ts_bad);
      `SAME(g_sequencer.u_sequencer.ts_code0);
      `SAME(g_sequencer.u_sequencer.ts_code1);
      `SAME(g_sequencer.u_sequencer.ts_bias);
`else
      if (gold.g_sequencer.u_sequencer.ts_valid[0]) begin
        `SAME(g_sequencer.u_sequencer.ts_code0);
        `SAME(g_sequencer.u_sequencer.ts_code1);
        `SAME(g_sequencer.u_sequencer.ts_bias);
      end
`endif
      `SAME(g_sequencer.u_sequencer.res_valid);
      `SAME(g_sequencer.u_sequencer.table_ready);
      `SAME(g_sequencer.u_sequencer.queue_config[0]);
      `SAME(g_sequencer.u_sequencer.queue_config[1]);
      for (int b = 0; b < 4; b++) begin
`ifndef DONT_CARE_TS
        `SAME(g_sequencer.u_sequencer.ts_number[b]);
`else
        if (gold.g_sequencer.u_sequencer.ts_valid[b]) begin
          `SAME(g_sequencer.u_sequencer.ts_number[b]);
          `SAME(g_sequencer.u_sequencer.ts_bad[b]);
        end
`endif
        `SAME(g_sequencer.u_sequencer.queue_count[b]);
        `SAME(g_sequencer.u_sequencer.queue_marked[b]);
        for (int e = 0; e < 2; e++) begin
          `SAME(g_sequencer.u_sequencer.queue_number[b][e]);
          `SAME(g_sequencer.u_sequencer.queue_bad[b][e]);
        end
      end
      `SAME(g_sequencer.u_sequencer.release_mask);
      `SAME(g_sequencer.u_sequencer.dropped_valid);
      `SAME(g_sequencer.u_sequencer.dropped_number);
      `SAME(g_sequencer.u_sequencer.dropped_seen);
      `SAME(g_sequencer.u_sequencer.carrier);
      `SAME(g_sequencer.u_sequencer.code1);
      `SAME(g_sequencer.u_sequencer.psk);
      `SAME(g_sequencer.u_sequencer.training);
      `SAME(g_sequencer.u_sequencer.segment);
      `SAME(g_sequencer.u_sequencer.res_seen);
      `SAME(g_sequencer.u_sequencer.ready_seen);
      `SAME(g_sequencer.u_sequencer.steps_issued);
      `SAME(g_sequencer.u_sequencer.steps_done);
      `SAME(g_sequencer.u_sequencer.last_step);
      `SAME(g_sequencer.u_sequencer.gap_count);
      `SAME(g_sequencer.u_sequencer.write_slot);
      `SAME(g_sequencer.u_sequencer.burst_active);
      `SAME(g_sequencer.u_sequencer.burst_begin);
      `SAME(g_sequencer.u_sequencer.burst_carrier);
      `SAME(g_sequencer.u_sequencer.burst_number);
      `SAME(g_sequencer.u_sequencer.bst_release);
      `SAME(g_sequencer.u_sequencer.bst_start);
      `SAME(g_sequencer.u_sequencer.bst_carrier);
      `SAME(g_sequencer.u_sequencer.cfg_code);
      `SAME(g_sequencer.u_sequencer.bst_decide);
      `SAME(g_sequencer.u_sequencer.bst_mod);
      `SAME(g_sequencer.u_sequencer.bst_seg_start);
      `SAME(g_sequencer.u_sequencer.bst_seg);
`ifndef RELAX_SURV_VALID
      `SAME(g_sequencer.u_sequencer.surv_valid);
`else
      // The mutant's stale step pulse lasts only until the first edge of a
      // reset. The partitions' rst_n pins fall with the top's reset.
      if (started && (rst_n || !reset_q)) begin
        assert (gold.g_sequencer.u_sequencer.surv_valid == gate.g_sequencer.u_sequencer.surv_valid);
      end
`endif
`ifndef RELAX_BIAS
      `SAME(g_sequencer.u_sequencer.bias);
`else
      // The mutant's extra loads fall in IDLE, HOLD and WAIT_SOFT before a
      // carrier 0 burst and in its first estimation cycle, and a load in a
      // burst takes the value of the timeslot at the head of the queue.
      if (!((gold.g_sequencer.u_sequencer.state inside {0, 1, 2} || gold.burst_begin)
            && !gold.g_sequencer.u_sequencer.carrier)) begin
        `SAME(g_sequencer.u_sequencer.bias);
      end
      if (started) begin
        if (gold.g_sequencer.u_sequencer.state inside {2, 3, 4, 5, 6, 7, 8} && !gold.g_sequencer.u_sequencer.carrier) begin
          assert (gold.g_sequencer.u_sequencer.queue_count[0] != 2'd0);
          if (gold.g_sequencer.u_sequencer.state != 2) begin
            assert (gold.g_sequencer.u_sequencer.bias == gold.g_sequencer.u_sequencer.queue_config[0][13:6]);
          end
        end
        if (gold.g_sequencer.u_sequencer.release_mask != '0) begin
          assert (gold.g_sequencer.u_sequencer.state == 1
                  || gold.g_sequencer.u_sequencer.state == 8 && gold.g_sequencer.u_sequencer.carrier);
        end
        for (int b = 0; b < 4; b++) begin
          assert (gold.g_sequencer.u_sequencer.queue_count[b] != 2'd3);
          if (gold.g_sequencer.u_sequencer.release_mask[b]
              || gold.g_sequencer.u_sequencer.state inside {2, 3, 4, 5, 6, 7}
              || gold.g_sequencer.u_sequencer.state == 8 && !gold.g_sequencer.u_sequencer.carrier) begin
            assert (gold.g_sequencer.u_sequencer.queue_count[b] != 2'd0);
          end
        end
        assert (gold.burst_active == (gold.g_sequencer.u_sequencer.state inside {2, 3, 4, 5, 6, 7, 8}));
        assert (gold.g_sequencer.u_sequencer.state <= 8);
        if (gold.g_detector.u_detector.pair_valid) begin
          assert (!gold.g_detector.u_detector.total_valid && !gold.g_detector.u_detector.mod_valid);
        end
        if (gold.g_detector.u_detector.total_valid) begin
          assert (!gold.g_detector.u_detector.mod_valid);
        end
        if (gold.g_detector.u_detector.pair_valid || gold.g_detector.u_detector.total_valid
            || gold.g_detector.u_detector.mod_valid) begin
          assert (gold.g_sequencer.u_sequencer.state == 4);
        end
        if (gold.burst_begin) begin
          assert (gold.g_sequencer.u_sequencer.state == 3);
          assert (!gold.soft_busy[gold.write_slot]);
        end
      end
`endif
      for (int b = 0; b < 4; b++) begin
        `SAME(g_detector.u_detector.energy_gmsk[b]);
        `SAME(g_detector.u_detector.energy_psk[b]);
      end
      for (int p = 0; p < 2; p++) begin
        `SAME(g_detector.u_detector.pair_gmsk[p]);
        `SAME(g_detector.u_detector.pair_psk[p]);
      end
      `SAME(g_detector.u_detector.total_gmsk);
      `SAME(g_detector.u_detector.total_psk);
      `SAME(g_detector.u_detector.pair_valid);
      `SAME(g_detector.u_detector.total_valid);
      `SAME(g_detector.u_detector.mod_psk);
`ifndef RELAX_MOD_VALID
      `SAME(g_detector.u_detector.mod_valid);
`else
      // The mutant's stale value lasts only while the reset is low.
      if (rst_n) begin
        `SAME(g_detector.u_detector.mod_valid);
      end
`endif
      `SAME(u_soft.busy);
      `SAME(u_soft.complete);
      `SAME(u_soft.read_slot);
      `SAME(u_soft.read_index);
      `SAME(u_soft.read_address);
      `SAME(u_soft.issued_valid);
      `SAME(u_soft.issued_slot);
      `SAME(u_soft.issued_index);
      `SAME(u_soft.data_valid);
      `SAME(u_soft.data_slot);
      `SAME(u_soft.data_index);
      `SAME(u_soft.ram_pending);
      `SAME(u_soft.fifo_count);
      `SAME(u_soft.fifo_read);
      `SAME(u_soft.fifo_write);
      `SAME(u_soft.soft_valid);
      `SAME(u_soft.out_slot);
      `SAME(u_soft.out_last);
      for (int s = 0; s < 2; s++) begin
        `SAME(u_soft.tag_carrier[s]);
        `SAME(u_soft.tag_psk[s]);
        `SAME(u_soft.tag_number[s]);
      end
      for (int f = 0; f < 4; f++) begin
        `SAME(u_soft.fifo[f][25:18]);
      end
      `SAME(u_soft.soft_data[23:18]);
    end
  end

endmodule

// One copy of the control, MUTANT selecting the changed module
module control_copy
  import redonda_pkg::*;
#(
  parameter bit MUTANT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                est_ts_valid,
  input  logic [7:0]                est_ts_number [4],
  input  logic [3:0]                est_ts_bad,
  input  logic [2:0]                cfg_code0,
  input  logic [2:0]                cfg_code1,
  input  logic [7:0]                cfg_bias,
  input  logic [3:0]                est_res_valid,
  input  logic [RESIDUAL_WIDTH-1:0] est_res_gmsk [4],
  input  logic [RESIDUAL_WIDTH-1:0] est_res_psk [4],
  input  logic [3:0]                est_ready,
  input  logic                      step_done,
  input  logic                      burst_done,
  input  logic                      write_valid,
  input  logic [7:0]                write_address,
  input  logic [17:0]               write_data,
  input  logic                      soft_ready
);

  logic [3:0]  bst_release;
  logic        bst_start;
  logic        bst_carrier;
  logic [2:0]  cfg_code;
  logic        bst_decide;
  logic        bst_mod;
  logic        bst_seg_start;
  logic        bst_seg;
  logic        surv_valid;
  logic        decide;
  logic [7:0]  bias;
  logic        mod_valid;
  logic        mod_psk;
  logic        burst_active;
  logic        psk;
  logic [25:0] training;
  logic        segment_init;
  logic        segment;
  logic [3:0]  start_state;
  logic        issue;
  logic        issue_first;
  logic [2:0]  first_decision;
  logic        burst_begin;
  logic        write_slot;
  logic        burst_carrier;
  logic [7:0]  burst_number;
  logic [1:0]  soft_busy;
  logic        soft_active;
  logic [23:0] soft_data;
  logic        soft_valid;

  // CLOCK GATES
  logic trellis_enable;
  logic soft_enable;
  logic clk_detector;
  logic clk_soft;

  assign trellis_enable = burst_active | ~rst_n;
  assign soft_enable = soft_active | ~rst_n;

  clock_gate u_gate_detector (.clk(clk), .enable(trellis_enable), .scan_en(1'b0), .gated_clk(clk_detector));
  clock_gate u_gate_soft (.clk(clk), .enable(soft_enable), .scan_en(1'b0), .gated_clk(clk_soft));

  // SEQUENCER
  if (MUTANT && `MUTANT_SEQUENCER) begin : g_sequencer
    burst_sequencer_mutant u_sequencer (.*, .rst_n(rst_n));
  end else begin : g_sequencer
    burst_sequencer u_sequencer (.*, .rst_n(rst_n));
  end

  // DETECTOR
  if (MUTANT && `MUTANT_DETECTOR) begin : g_detector
    modulation_detector_mutant u_detector (
      .clk(clk_detector), .rst_n(rst_n), .residual_valid(est_res_valid), .residual_gmsk(est_res_gmsk),
      .residual_psk(est_res_psk), .decide(decide), .bias(bias), .mod_valid(mod_valid), .mod_psk(mod_psk)
    );
  end else begin : g_detector
    modulation_detector u_detector (
      .clk(clk_detector), .rst_n(rst_n), .residual_valid(est_res_valid), .residual_gmsk(est_res_gmsk),
      .residual_psk(est_res_psk), .decide(decide), .bias(bias), .mod_valid(mod_valid), .mod_psk(mod_psk)
    );
  end

  // SOFT STORE
  soft_output u_soft (
    .clk(clk_soft), .rst_n(rst_n), .burst_begin(burst_begin), .write_slot(write_slot), .burst_done(burst_done),
    .burst_carrier(burst_carrier), .burst_psk(psk), .burst_number(burst_number), .write_valid(write_valid),
    .write_address(write_address), .write_data(write_data), .busy(soft_busy), .active(soft_active),
    .soft_data(soft_data), .soft_valid(soft_valid), .soft_ready(soft_ready)
  );

endmodule
