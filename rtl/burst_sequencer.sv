// Timeslot queues, release rules and burst sequencing for the four partitions.
module burst_sequencer
  import redonda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // partition status
  input  logic [3:0]  est_ts_valid,
  input  logic [7:0]  est_ts_number [4],
  input  logic [3:0]  est_ts_bad,
  input  logic [2:0]  cfg_code0,
  input  logic [2:0]  cfg_code1,
  input  logic [7:0]  cfg_bias,
  input  logic [3:0]  est_res_valid,
  input  logic [3:0]  est_ready,

  // partition control
  output logic [3:0]  bst_release,
  output logic        bst_start,
  output logic        bst_carrier,
  output logic [2:0]  cfg_code,
  output logic        bst_decide,
  output logic        bst_mod,
  output logic        bst_seg_start,
  output logic        bst_seg,
  output logic        surv_valid,

  // modulation detector
  output logic        decide,
  output logic [7:0]  bias,
  input  logic        mod_valid,
  input  logic        mod_psk,

  // trellis
  output logic        burst_active,
  output logic        psk,
  output logic [25:0] training,
  output logic        segment_init,
  output logic        segment,
  output logic [3:0]  start_state,
  output logic        issue,
  output logic        issue_first,
  output logic [2:0]  first_decision,
  input  logic        step_done,

  // soft output
  output logic        burst_begin,
  output logic        write_slot,
  output logic        burst_carrier,
  output logic [7:0]  burst_number,
  input  logic        burst_done,
  input  logic [1:0]  soft_busy
);

  localparam int SEGMENT_GAP = 4;
  localparam int GMSK_STEP_CYCLES = 3;
  localparam int PSK_SEGMENT_STEPS = 61;
  localparam int GMSK_FIRST_SEGMENT_STEPS = 62;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    WAIT_SOFT,
    ESTIMATE,
    DECIDE,
    TABLES,
    SEGMENT_START,
    STEPS,
    TAIL
  } state_t;

  state_t state;

  // INPUT REGISTERS
  logic [3:0] ts_valid;
  logic [7:0] ts_number [4];
  logic [3:0] ts_bad;
  logic [2:0] ts_code0;
  logic [2:0] ts_code1;
  logic [7:0] ts_bias;
  logic [3:0] res_valid;
  logic [3:0] table_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid <= '0;
      res_valid <= '0;
      table_ready <= '0;
    end else begin
      ts_valid <= est_ts_valid;
      res_valid <= est_res_valid;
      table_ready <= est_ready;
    end
  end

  always_ff @(posedge clk) begin
    ts_number <= est_ts_number;
    ts_bad <= est_ts_bad;
    ts_code0 <= cfg_code0;
    ts_code1 <= cfg_code1;
    ts_bias <= cfg_bias;
  end

  // TIMESLOT QUEUES
  // Two closed timeslots per partition, entry 0 the oldest. Partition 0's
  // entries also carry the configuration reported with them.
  logic [1:0]  queue_count [4];
  logic [7:0]  queue_number [4][2];
  logic        queue_bad [4][2];
  logic [13:0] queue_config [2];
  logic [1:0]  queue_marked [4];       // to release, its number having left the list
  logic [1:0]  leave_mark [4];
  logic [3:0]  release_mask;
  logic [3:0]  pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= '0;
        queue_marked[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= queue_count[b] + 2'(ts_valid[b]) - 2'(pop[b]);
        queue_marked[b] <= (pop[b] ? {1'b0, queue_marked[b][1]} : queue_marked[b]) | leave_mark[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      int slot;
      if (pop[b]) begin
        queue_number[b][0] <= queue_number[b][1];
        queue_bad[b][0] <= queue_bad[b][1];
        if (b == 0) begin
          queue_config[0] <= queue_config[1];
        end
      end
      slot = int'(queue_count[b]) - int'(pop[b]);
      if (ts_valid[b]) begin
        for (int e = 0; e < 2; e++) begin
          if (slot == e) begin
            queue_number[b][e] <= ts_number[b];
            queue_bad[b][e] <= ts_bad[b];
            if (b == 0) begin
              queue_config[e] <= {ts_bias, ts_code1, ts_code0};
            end
          end
        end
      end
    end
  end

  // RELEASE RULES
  // The dropped numbers are up to four bad numbers, slot 0 the oldest, each
  // with the partitions that have released it. A new number enters slot 3,
  // and the slots from the lowest free one up move one slot down. With all
  // four slots held, rule 1 waits until every partition holds a complete
  // timeslot, and slot 0 then leaves the list. A number that leaves the list
  // by rule 1 or 3 marks the queue entries that hold it in partitions that
  // have not released it, and rule 2 releases a marked entry.
  localparam int SLOTS = 4;

  logic [3:0]            head_valid;
  logic [3:0]            head_bad;
  logic [3:0]            head_late;         // holds a dropped number still owed
  logic [3:0]            head_behind;
  logic                  heads_equal;
  logic [SLOTS-1:0]      dropped_valid;
  logic [SLOTS-1:0][7:0] dropped_number;
  logic [SLOTS-1:0][3:0] dropped_seen;      // partitions that released it
  logic [SLOTS-1:0]      owed [4];
  logic [SLOTS-1:0]      held [4][2];      // entry holds a listed number still owed
  logic                  process_go;       // rule 3 may start
  logic [SLOTS-1:0]      late_slots;
  logic [SLOTS-1:0]      first_slot;
  logic [3:0]            first_bad;
  logic [3:0]            first_late;
  logic [7:0]            bad_number;
  logic                  list_full;
  logic [SLOTS-1:0]      list_shift;        // slots that move one down
  logic                  bad_go;            // rule 1 may release

  // Number a is behind b when (b - a) mod 256 lies in 1 to 127
  function automatic logic behind(logic [7:0] a, logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return distance != 8'd0 && !distance[7];
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_valid[b] = queue_count[b] != '0;
      head_bad[b] = head_valid[b] && queue_bad[b][0];
      for (int slot = 0; slot < SLOTS; slot++) begin
        owed[b][slot] = head_valid[b] && dropped_valid[slot] && !dropped_seen[slot][b]
                     && queue_number[b][0] == dropped_number[slot];
      end
      head_late[b] = owed[b] != '0 || (head_valid[b] && queue_marked[b][0]);
      for (int e = 0; e < 2; e++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          held[b][e][slot] = int'(queue_count[b]) > e && dropped_valid[slot] && !dropped_seen[slot][b]
                          && queue_number[b][e] == dropped_number[slot];
        end
      end
      head_behind[b] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (behind(queue_number[b][0], queue_number[other][0])) begin
          head_behind[b] = 1'b1;
        end
      end
    end
    heads_equal = queue_number[0][0] == queue_number[1][0]
               && queue_number[0][0] == queue_number[2][0]
               && queue_number[0][0] == queue_number[3][0];
    first_bad = head_bad & (~head_bad + 4'd1);
    first_late = head_late & (~head_late + 4'd1);
    late_slots = '0;
    bad_number = '0;
    for (int b = 0; b < 4; b++) begin
      if (first_late[b] && !queue_marked[b][0]) begin
        late_slots = owed[b];
      end
      if (first_bad[b]) begin
        bad_number = queue_number[b][0];
      end
    end
    first_slot = late_slots & (~late_slots + 1'b1);
    list_full = dropped_valid == '1;
    list_shift = list_full ? '1 : ~((~dropped_valid & (dropped_valid + 1'b1)) - 1'b1);
    bad_go = head_bad != '0 && (!list_full || head_valid == '1);
    process_go = head_valid == '1 && heads_equal;

    // Marks only in IDLE, where no release is in flight.
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 2; e++) begin
        leave_mark[b][e] = 1'b0;
        if (state == IDLE && head_late == '0) begin
          if (bad_go) begin
            leave_mark[b][e] = list_full && held[b][e][0];
          end else if (process_go) begin
            leave_mark[b][e] = held[b][e] != '0;
          end
        end
      end
    end
  end

  // STEP COUNTS
  logic [5:0] steps_issued;
  logic [5:0] steps_done;
  logic [5:0] last_step;
  logic [2:0] gap_count;
  logic       step_due;
  logic       segment_last;

  // BURST STATE
  logic [3:0] res_seen;
  logic [3:0] ready_seen;
  logic       carrier;
  logic [2:0] code1;
  logic [2:0] next_code;

  assign step_due = gap_count == '0 && steps_issued <= last_step
                 && (steps_issued == '0 || !psk || step_done);
  assign segment_last = step_done && steps_done == last_step;

  assign decide = state == ESTIMATE && (res_valid | res_seen) == '1;
  assign segment_init = state == SEGMENT_START;
  assign issue = state == STEPS && step_due;
  assign issue_first = steps_issued == '0;

  always_comb begin
    next_code = code1;
    if (!carrier) begin
      next_code = queue_config[0][2:0];
    end
  end

  // KNOWN SYMBOLS
  // Start state x(n0) and first decision x(n0 - 1) of each segment; the
  // GMSK state holds s(n) in bit 0 down to s(n - 3) in bit 3.
  always_comb begin
    if (psk) begin
      start_state = segment ? {1'b0, training[25], 2'b00} : 4'd0;
      first_decision = segment ? {training[24], 2'b00} : 3'd0;
    end else begin
      start_state = segment ? {training[22], training[23], training[24], training[25]} : 4'd0;
      first_decision = 3'd0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      release_mask <= '0;
      dropped_valid <= '0;
      dropped_number <= '0;
      dropped_seen <= '0;
      carrier <= 1'b0;
      code1 <= '0;
      bias <= '0;
      psk <= 1'b0;
      training <= '0;
      segment <= 1'b0;
      res_seen <= '0;
      ready_seen <= '0;
      steps_issued <= '0;
      steps_done <= '0;
      last_step <= '0;
      gap_count <= '0;
      write_slot <= 1'b0;
      burst_active <= 1'b0;
      burst_begin <= 1'b0;
      burst_carrier <= 1'b0;
      burst_number <= '0;
      bst_release <= '0;
      bst_start <= 1'b0;
      bst_carrier <= 1'b0;
      cfg_code <= '0;
      bst_decide <= 1'b0;
      bst_mod <= 1'b0;
      bst_seg_start <= 1'b0;
      bst_seg <= 1'b0;
      surv_valid <= 1'b0;
    end else begin
      release_mask <= '0;
      bst_start <= 1'b0;
      bst_decide <= 1'b0;
      bst_seg_start <= 1'b0;
      surv_valid <= issue;
      burst_begin <= 1'b0;

      case (state)
        IDLE: begin
          if (head_late != '0) begin
            release_mask <= first_late;
            for (int slot = 0; slot < SLOTS; slot++) begin
              if (first_slot[slot]) begin
                dropped_seen[slot] <= dropped_seen[slot] | first_late;
                if ((dropped_seen[slot] | first_late) == '1) begin
                  dropped_valid[slot] <= 1'b0;
                end
              end
            end
            state <= HOLD;
          end else if (bad_go) begin
            release_mask <= first_bad;
            for (int slot = 0; slot < SLOTS; slot++) begin
              if (list_shift[slot]) begin
                if (slot == SLOTS - 1) begin
                  dropped_valid[slot] <= 1'b1;
                  dropped_number[slot] <= bad_number;
                  dropped_seen[slot] <= first_bad;
                end else begin
                  dropped_valid[slot] <= dropped_valid[slot + 1];
                  dropped_number[slot] <= dropped_number[slot + 1];
                  dropped_seen[slot] <= dropped_seen[slot + 1];
                end
              end
            end
            state <= HOLD;
          end else if (process_go) begin
            dropped_valid <= '0;
            carrier <= 1'b0;
            burst_number <= queue_number[0][0];
            burst_active <= 1'b1;
            state <= WAIT_SOFT;
          end else if (head_valid == '1) begin
            // Numbers exactly 128 apart leave none behind, so all four go.
            release_mask <= (head_behind != '0) ? head_behind : 4'b1111;
            state <= HOLD;
          end
        end

        // One idle cycle after a release keeps release pulses apart.
        HOLD: begin
          state <= IDLE;
        end

        WAIT_SOFT: begin
          if (!soft_busy[write_slot]) begin
            if (!carrier) begin
              code1 <= queue_config[0][5:3];
              bias <= queue_config[0][13:6];
            end
            training <= training_sequence(next_code);
            burst_carrier <= carrier;
            burst_begin <= 1'b1;
            bst_start <= 1'b1;
            bst_carrier <= carrier;
            cfg_code <= next_code;
            res_seen <= '0;
            state <= ESTIMATE;
          end
        end

        ESTIMATE: begin
          res_seen <= res_seen | res_valid;
          if (decide) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (mod_valid) begin
            psk <= mod_psk;
            bst_decide <= 1'b1;
            bst_mod <= mod_psk;
            ready_seen <= '0;
            segment <= 1'b0;
            state <= TABLES;
          end
        end

        TABLES: begin
          ready_seen <= ready_seen | table_ready;
          if ((ready_seen | table_ready) == '1) begin
            state <= SEGMENT_START;
          end
        end

        SEGMENT_START: begin
          bst_seg_start <= 1'b1;
          bst_seg <= segment;
          steps_issued <= '0;
          steps_done <= '0;
          gap_count <= 3'(SEGMENT_GAP);
          if (!psk && !segment) begin
            last_step <= 6'(GMSK_FIRST_SEGMENT_STEPS - 1);
          end else begin
            last_step <= 6'(PSK_SEGMENT_STEPS - 1);
          end
          state <= STEPS;
        end

        STEPS: begin
          if (gap_count != '0) begin
            gap_count <= gap_count - 1'b1;
          end
          if (issue) begin
            steps_issued <= steps_issued + 1'b1;
            gap_count <= psk ? 3'd0 : 3'(GMSK_STEP_CYCLES - 1);
          end
          if (step_done) begin
            steps_done <= steps_done + 1'b1;
          end
          if (segment_last) begin
            if (!segment) begin
              segment <= 1'b1;
              state <= SEGMENT_START;
            end else begin
              if (carrier) begin
                release_mask <= '1;
              end
              state <= TAIL;
            end
          end
        end

        TAIL: begin
          if (burst_done) begin
            write_slot <= ~write_slot;
            if (!carrier) begin
              carrier <= 1'b1;
              state <= WAIT_SOFT;
            end else begin
              burst_active <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      bst_release <= release_mask;
    end
  end

  assign pop = release_mask;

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

  // QUEUE CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(ts_valid[b] && !pop[b] && queue_count[b] == 2'd2))
          else $error("burst_sequencer: timeslot queue %0d overflows", b);
        assert (!(pop[b] && queue_count[b] == 2'd0))
          else $error("burst_sequencer: release of partition %0d with no timeslot", b);
        assert (!(pop[b] && leave_mark[b] != '0))
          else $error("burst_sequencer: queue entry of partition %0d marked during a release", b);
      end
    end
  end
`endif

endmodule
