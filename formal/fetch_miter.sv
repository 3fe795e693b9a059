// Metric generator against its mutant, same inputs, from reset, with the
// partition's burst sequence at its inputs. Both copies take the same read
// data, since the sample buffer returns the same word to both wherever the
// original reads. The partial sums are compared while a step uses them.
module fetch_miter
  import redonda_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  start,
  input  logic                  carrier,
  input  logic [2:0]            code,
  input  logic                  decide,
  input  logic                  decide_psk,
  input  logic                  table_done,
  input  logic [4:0][7:0][17:0] psk_table,
  input  logic                  seg_start,
  input  logic                  seg,
  input  logic                  surv_valid,
  input  logic [23:0]           surv_dec,
  input  logic [63:0]           read_data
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
  logic             read_valid [2];
  logic [7:0]       read_address [2];
  logic             unit_enable [2];
  logic [7:0][19:0] partial_table [2];
  logic [7:0][21:0] feedback_table [2];
  logic             est_ready [2];
  logic             bm_valid [2];

  branch_metric_generator gold (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(code),
    .decide(decide), .decide_psk(decide_psk), .table_done(table_done), .psk_table(psk_table),
    .seg_start(seg_start), .seg(seg), .surv_valid(surv_valid), .surv_dec(surv_dec),
    .read_valid(read_valid[0]), .read_address(read_address[0]), .read_data(read_data),
    .unit_enable(unit_enable[0]), .partial_table(partial_table[0]), .feedback_table(feedback_table[0]),
    .est_ready(est_ready[0]), .bm_valid(bm_valid[0])
  );

  branch_metric_generator_mutant gate (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0), .start(start), .carrier(carrier), .code(code),
    .decide(decide), .decide_psk(decide_psk), .table_done(table_done), .psk_table(psk_table),
    .seg_start(seg_start), .seg(seg), .surv_valid(surv_valid), .surv_dec(surv_dec),
    .read_valid(read_valid[1]), .read_address(read_address[1]), .read_data(read_data),
    .unit_enable(unit_enable[1]), .partial_table(partial_table[1]), .feedback_table(feedback_table[1]),
    .est_ready(est_ready[1]), .bm_valid(bm_valid[1])
  );

  // BURST SEQUENCE
  // The interface sends a burst as a start, one decide and, after est_ready,
  // exactly the plan's steps (122 for 8PSK, 123 for GMSK), each at least its
  // batch count after the one before. A start comes only while the partition
  // is idle. The partition's input registers load carrier with start and the
  // modulation with decide.
  logic       estimating;
  logic       decided;
  logic       ready_seen;
  logic [7:0] steps;
  logic [7:0] total;
  logic       psk_q;
  logic       carrier_q;
  logic [3:0] step_window;
  logic       in_step;

  assign total = decide_psk ? 8'd122 : 8'd123;

  always_ff @(posedge clk) begin
    psk_q <= decide_psk;
    carrier_q <= carrier;
    if (!reset_n) begin
      estimating <= 1'b0;
      decided <= 1'b0;
      ready_seen <= 1'b0;
      steps <= 8'd0;
      step_window <= 4'd0;
    end else begin
      step_window <= {step_window[2:0], surv_valid};
      if (start) begin
        estimating <= 1'b1;
        decided <= 1'b0;
      end
      if (decide) begin
        estimating <= 1'b0;
        decided <= 1'b1;
        ready_seen <= 1'b0;
        steps <= 8'd0;
      end else if (est_ready[0]) begin
        ready_seen <= 1'b1;
      end
      if (surv_valid) begin
        steps <= steps + 8'd1;
      end
    end
  end

  always_comb begin
    if (started && reset_n) begin
      if (start) begin
        assume (!estimating && (!decided || steps == total) && step_window == 4'd0);
      end
      if (decide) begin
        assume (estimating && !start);
      end
      if (surv_valid) begin
        assume (decided && ready_seen && steps < total && !decide && !start);
        assume (!step_window[0] && (!decide_psk || step_window[2:1] == 2'd0));
      end
      if (!decide) begin
        assume (decide_psk == psk_q);
      end
      if (!start) begin
        assume (carrier == carrier_q);
      end
    end
  end

  // A step's partial sums are used in its batch cycles, four for 8PSK and
  // two for GMSK, counted from the generator's step input.
  assign in_step = reset_n && (surv_valid || step_window[0] || decide_psk && step_window[2:1] != 2'd0);

  // COUNTS OF THE ORIGINAL
  logic [7:0] reads;
  logic [7:0] pops;
  logic [7:0] advances;
  logic [7:0] fetched;
  logic       done;
  logic       diverged;
  logic       stale;
  logic [3:0] tainted;

  always_ff @(posedge clk) begin
    if (!reset_n || decide) begin
      reads <= 8'd0;
      pops <= 8'd0;
      advances <= 8'd0;
    end else begin
      reads <= reads + 8'(read_valid[0]);
      pops <= pops + 8'(gold.pop);
      advances <= advances + 8'(gold.advance);
    end
    if (!reset_n || start) begin
      diverged <= 1'b0;
    end else if (gold.load_partial && gold.stored_q == 3'd0 && gate.stored_q != 3'd0) begin
      diverged <= 1'b1;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (gold.push && gold.write_pointer_q == 2'(slot) || gate.push && gate.write_pointer_q == 2'(slot)) begin
        tainted[slot] <= !(gold.push && gold.write_pointer_q == 2'(slot) && gate.push && gate.write_pointer_q == 2'(slot));
      end
    end
    if (gold.prime) begin
      stale <= 1'b0;
    end else if (reset_n && gold.load_partial && gold.stored_q == 3'd0
                 && (gate.stored_q != 3'd0 || tainted[gold.read_pointer_q])) begin
      stale <= 1'b1;
    end
  end

  // symbols read before the fetch address, in step order
  always_comb begin
    if (gold.fetch_address_q >= 8'(SEGMENT1_FIRST_STEP)) begin
      fetched = gold.fetch_address_q - 8'(SEGMENT1_FIRST_STEP) + (decide_psk ? 8'd61 : 8'd62);
    end else begin
      fetched = gold.fetch_address_q - 8'(SEGMENT0_FIRST_STEP);
    end
  end

  assign done = decided && !gold.fetching_q;

  // the miter's own registers start at zero, as the copies do
  always_comb begin
    if (!started) begin
      assume (tainted == 4'd0 && !stale && !diverged);
    end
  end

  // STATE
`define SAME(name) if (started) assert (gold.name == gate.name); else assume (gold.name == gate.name)

  function automatic logic [2:0] ones(input logic [2:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]);
  endfunction

  always_comb begin
    `SAME(priming_q);
    `SAME(table_ready_q);
    `SAME(est_ready);
    `SAME(batching_q);
    `SAME(batch_q);
    `SAME(issue_q);
    `SAME(bm_valid);
    `SAME(history1_q);
    `SAME(history2_q);
    `SAME(feedback_table);
    if (!stale) begin
      `SAME(partial_table);
    end
    if (!diverged) begin
      `SAME(read_pointer_q);
    end
    if (!done) begin
      `SAME(fetching_q);
      `SAME(pending_q);
      `SAME(stored_q);
      `SAME(return_q);
      `SAME(write_pointer_q);
    end
    if (decided && !done) begin
      `SAME(fetch_address_q);
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (!tainted[slot]) begin
        `SAME(queue_q[slot]);
      end
    end

    if (started && reset_n) begin
      // both copies
      assert (4'(gold.pending_q) == 4'(gold.stored_q) + 4'(ones(gold.return_q)));
      assert (4'(gate.pending_q) == 4'(gate.stored_q) + 4'(ones(gate.return_q)));
      assert (gold.pending_q <= 3'd4 && gate.pending_q <= 3'd4);
      assert (gold.write_pointer_q == gold.read_pointer_q + 2'(gold.stored_q));
      assert (gate.write_pointer_q == gate.read_pointer_q + 2'(gate.stored_q));

      // the original's fetch against the burst
      if (!decided) begin
        assert (!gold.fetching_q && !gold.priming_q && gold.pending_q == 3'd0);
        assert (gold.read_pointer_q == 2'd0 && gold.write_pointer_q == 2'd0);
      end
      if (decided) begin
        assert (gold.read_pointer_q == 2'(pops));
      end
      assert (!(estimating && decided));
      if (estimating) begin
        assert (!gold.priming_q && !gold.est_ready && !gold.batching_q);
      end
      if (gold.batching_q) begin
        assert (gold.batch_q != 2'd0 && gold.batch_q <= (decide_psk ? 2'd3 : 2'd1));
        assert (step_window[gold.batch_q - 2'd1]);
      end
      if (decided && ready_seen) begin
        assert (!gold.priming_q);
      end
      if (gold.est_ready) begin
        assert (decided && !gold.priming_q && pops != 8'd0);
      end
      if (decided && steps != 8'd0) begin
        assert (ready_seen);
      end
      if (decided && gold.fetching_q) begin
        if (gold.stored_q != 3'd0 || pops != 8'd0) begin
          assert (gold.pending_q == 3'd4);
        end else begin
          assert (reads <= 8'd3);
          assert (gold.return_q == (reads == 8'd3 ? 3'b111 : reads == 8'd2 ? 3'b011 : reads == 8'd1 ? 3'b001 : 3'b000));
        end
      end
      if (gold.load_partial && gold.stored_q != 3'd0) begin
        assert (!tainted[gold.read_pointer_q]);
      end
      if (gold.load_partial && gold.stored_q == 3'd0) begin
        assert (done && steps == total && advances + 8'd1 == steps);
      end
      for (int slot = 0; slot < 4; slot++) begin
        if ({1'b0, 2'(slot) - gold.read_pointer_q} < gold.stored_q && !diverged) begin
          assert (!tainted[slot]);
        end
      end
      if (!done) begin
        assert (!diverged);
      end
      if (decided) begin
        assert (pops == 8'(!gold.priming_q) + (advances == total ? total - 8'd1 : advances));
        if (!gold.priming_q && gold.advance) begin
          assert (gold.stored_q != 3'd0 || gold.pending_q == 3'd0);
        end
        if (!gold.priming_q) begin
          assert (ones(gold.return_q) <= 3'd2 || pops <= 8'd1);
          assert (gold.return_q[1:0] != 2'b11 && gold.return_q[2:1] != 2'b11 || pops <= 8'd1);
        end
      end
      if (decided) begin
        assert (reads <= total && pops <= reads && advances + 8'(gold.batching_q) == steps);
        assert (8'(gold.pending_q) == reads - pops);
        assert (pops <= advances + 8'(!gold.priming_q));
        if (gold.fetching_q) begin
          assert (reads == fetched);
          assert (gold.fetch_address_q >= 8'(SEGMENT0_FIRST_STEP) && gold.fetch_address_q <= 8'(LAST_STEP));
          assert (gold.fetch_address_q <= (decide_psk ? 8'd63 : 8'd64)
                  || gold.fetch_address_q >= 8'(SEGMENT1_FIRST_STEP));
        end else begin
          assert (reads == total);
        end
      end

      // the mutant's further reads, behind the original's
      if (done && !diverged) begin
        assert (gate.read_pointer_q == gold.read_pointer_q);
        assert (gate.stored_q >= gold.stored_q && gate.pending_q >= gold.pending_q);
        if (gate.stored_q != gold.stored_q) begin
          assert (gold.return_q == 3'b000);
        end
        assert ((gold.return_q & ~gate.return_q) == 3'b000);
        for (int stage = 0; stage < 3; stage++) begin
          if (gate.return_q[stage] && !gold.return_q[stage]) begin
            assert ((gold.return_q & 3'((4 << stage) - 1)) == 3'b000);
          end
        end
      end
      if (diverged) begin
        assert (done && steps == total && advances == steps && !gold.batching_q && !gold.priming_q);
        assert (pops == total && gold.pending_q == 3'd0);
      end
      if (stale) begin
        assert (!step_window[0] && (!decide_psk || step_window[2:1] == 2'd0));
        assert (!decided || !ready_seen || steps == total && !gold.batching_q);
      end
    end
  end

  // OUTPUTS
  always_comb begin
    if (started) begin
      if (read_valid[0]) begin
        assert (read_valid[1] && read_address[0] == read_address[1]);
      end
      assert (unit_enable[0] == unit_enable[1]);
      assert (feedback_table[0] == feedback_table[1]);
      assert (est_ready[0] == est_ready[1]);
      assert (bm_valid[0] == bm_valid[1]);
      if (in_step) begin
        assert (partial_table[0] == partial_table[1]);
      end
    end
  end

endmodule
