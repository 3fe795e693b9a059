// Trellis step control, survivor history and sample prefetch for the metric units.
module branch_metric_generator
  import redonda_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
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
  output logic                  read_valid,
  output logic [7:0]            read_address,
  input  logic [63:0]           read_data,
  output logic                  unit_enable,
  output logic [7:0][19:0]      partial_table,
  output logic [7:0][21:0]      feedback_table,
  output logic                  est_ready,
  output logic                  bm_valid
);

  localparam int QUEUE_DEPTH = 4;
  localparam int READ_LATENCY = 3;
  localparam int SEGMENT0_LAST_PSK = 63;
  localparam int SEGMENT0_LAST_GMSK = 64;

  logic psk;

  assign psk = decide_psk;

  // SAMPLE FETCH
  // The samples of both segments are read in step order, so the symbol after
  // segment 0's last step is 87 and segment 1 needs no new start.
  logic                    fetching_q;
  logic [7:0]              fetch_address_q;
  logic [2:0]              pending_q;
  logic [2:0]              stored_q;
  logic [READ_LATENCY-1:0] return_q;
  logic [1:0]              write_pointer_q;
  logic [1:0]              read_pointer_q;
  logic                    push;
  logic                    pop;
  logic                    load_partial;
  logic                    segment0_last;

  assign push = return_q[READ_LATENCY-1];
  assign pop = load_partial && stored_q != 3'd0;
  assign read_valid = fetching_q && (pending_q < 3'(QUEUE_DEPTH) || pop);
  assign read_address = fetch_address_q;
  assign segment0_last = fetch_address_q == (psk ? 8'(SEGMENT0_LAST_PSK) : 8'(SEGMENT0_LAST_GMSK));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetching_q <= 1'b0;
      fetch_address_q <= 8'd0;
      pending_q <= 3'd0;
      stored_q <= 3'd0;
      return_q <= '0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end else if (start) begin
      fetching_q <= 1'b0;
      pending_q <= 3'd0;
      stored_q <= 3'd0;
      return_q <= '0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end else begin
      if (decide) begin
        fetching_q <= 1'b1;
        fetch_address_q <= 8'(SEGMENT0_FIRST_STEP);
      end else if (read_valid) begin
        if (segment0_last) begin
          fetch_address_q <= 8'(SEGMENT1_FIRST_STEP);
        end else begin
          fetch_address_q <= fetch_address_q + 8'd1;
        end
        if (fetch_address_q == 8'(LAST_STEP)) begin
          fetching_q <= 1'b0;
        end
      end
      pending_q <= pending_q + 3'(read_valid) - 3'(pop);
      stored_q <= stored_q + 3'(push) - 3'(pop);
      return_q <= {return_q[READ_LATENCY-2:0], read_valid};
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  // PRIMING
  // The first step's partial sums need row 1 of the table and sample 3.
  logic priming_q;
  logic table_ready_q;
  logic prime;

  assign prime = priming_q && table_ready_q && stored_q != 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      priming_q <= 1'b0;
      table_ready_q <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      if (start || decide) begin
        priming_q <= decide;
        table_ready_q <= 1'b0;
      end else begin
        if (table_done) begin
          table_ready_q <= 1'b1;
        end
        if (prime) begin
          priming_q <= 1'b0;
        end
      end
      est_ready <= prime;
    end
  end

  // BATCH ISSUE
  logic       batching_q;
  logic [1:0] batch_q;
  logic [1:0] batch;
  logic [1:0] last_batch;
  logic       advance;
  logic       issue_q;
  logic       issue;

  assign last_batch = psk ? 2'(PSK_BATCHES - 1) : 2'(GMSK_BATCHES - 1);
  assign issue = surv_valid || batching_q;
  assign batch = surv_valid ? 2'd0 : batch_q;
  assign advance = issue && batch == last_batch;
  assign load_partial = prime || advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      batching_q <= 1'b0;
      batch_q <= 2'd0;
      issue_q <= 1'b0;
      bm_valid <= 1'b0;
    end else begin
      if (surv_valid) begin
        batching_q <= last_batch != 2'd0;
        batch_q <= 2'd1;
      end else if (batching_q) begin
        batch_q <= batch_q + 2'd1;
        if (batch_q == last_batch) begin
          batching_q <= 1'b0;
        end
      end
      issue_q <= issue;
      bm_valid <= issue_q;
    end
  end

  assign unit_enable = issue || issue_q;

  // DATAPATH CLOCK GATE
  logic update_history;
  logic load_feedback;
  logic gated_clk;

  assign update_history = seg_start || surv_valid && psk;
  assign load_feedback = seg_start || advance;

  clock_gate u_gate (
    .clk(clk),
    .enable(push | load_partial | load_feedback | update_history),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // SAMPLE QUEUE
  logic [QUEUE_DEPTH-1:0][15:0] queue_q;
  logic [15:0]                  field;

  always_comb begin
    case ({carrier, psk})
      2'b00: field = read_data[15:0];
      2'b01: field = read_data[31:16];
      2'b10: field = read_data[47:32];
      default: field = read_data[63:48];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_q[write_pointer_q] <= field;
    end
  end

  // PARTIAL SUMS
  // W(k) = r(n) - hc(1, k) for 8PSK and r(n) for GMSK
  logic [15:0] head;

  assign head = queue_q[read_pointer_q];

  // SURVIVOR HISTORY
  // H1(p) and H2(p) are symbols n-3 and n-4 of survivor p, set from the
  // known symbols x(n0 - 2) and x(n0 - 3) at a segment start.
  logic [7:0][2:0] history1_q;
  logic [7:0][2:0] history2_q;
  logic [25:0]     training;
  logic [2:0]      known1;
  logic [2:0]      known2;

  assign training = training_sequence(code);
  assign known1 = seg && training[84 - MIDAMBLE_FIRST] ? 3'd4 : 3'd0;
  assign known2 = seg && training[83 - MIDAMBLE_FIRST] ? 3'd4 : 3'd0;

  // FEEDBACK TERMS
  // B(p) = hc(2, p) + hc(3, H1(p)) + hc(4, H2(p)), zero for GMSK
  // At a segment start every survivor's history holds the known symbols, so
  // the two table rows they select are looked up once for all eight states.
  // Selecting them per state put the training code's lookup ahead of a
  // fanout tree into all sixteen row multiplexers, on the partition's worst
  // path (run s18).
  logic [17:0] known_row3;
  logic [17:0] known_row4;

  assign known_row3 = psk_table[3][known1];
  assign known_row4 = psk_table[4][known2];

  for (genvar state = 0; state < 8; state++) begin : g_state
    logic [2:0]  decision;
    logic [17:0] symbol1;
    logic [17:0] row2;
    logic [17:0] row3;
    logic [17:0] row4;
    logic [21:0] feedback;

    assign decision = surv_dec[3*state +: 3];
    assign symbol1 = psk_table[1][state];

    always_ff @(posedge gated_clk) begin
      if (load_partial) begin
        if (psk) begin
          partial_table[state] <= {
            10'($signed(head[15:8])) - 10'($signed(symbol1[17:9])),
            10'($signed(head[7:0])) - 10'($signed(symbol1[8:0]))
          };
        end else begin
          partial_table[state] <= {10'($signed(head[15:8])), 10'($signed(head[7:0]))};
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (seg_start) begin
        history1_q[state] <= known1;
        history2_q[state] <= known2;
      end else if (surv_valid && psk) begin
        history1_q[state] <= decision;
        history2_q[state] <= history1_q[decision];
      end
    end

    assign row2 = psk_table[2][state];
    assign row3 = seg_start ? known_row3 : psk_table[3][history1_q[state]];
    assign row4 = seg_start ? known_row4 : psk_table[4][history2_q[state]];

    // The three terms go through one row of full adders and a carry-select
    // sum of two kept segments; a plain three-term sum was mapped to a carry
    // chain of about fourteen gates (run s18).
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [10:0] term2;
      logic [10:0] term3;
      logic [10:0] term4;
      logic [10:0] row_sum;
      logic [10:0] row_carry;

      assign term2 = 11'($signed(row2[9*part +: 9]));
      assign term3 = 11'($signed(row3[9*part +: 9]));
      assign term4 = 11'($signed(row4[9*part +: 9]));
      assign row_sum = term2 ^ term3 ^ term4;
      assign row_carry = {(term2[9:0] & term3[9:0]) | (term2[9:0] & term4[9:0])
                          | (term3[9:0] & term4[9:0]), 1'b0};

      carry_select_add #(.WIDTH(11), .SEGMENT(6)) u_add (
        .x(row_sum),
        .y(row_carry),
        .carry_in(1'b0),
        .sum(feedback[11*part +: 11])
      );
    end

    always_ff @(posedge gated_clk) begin
      if (load_feedback) begin
        feedback_table[state] <= psk ? feedback : 22'd0;
      end
    end
  end

endmodule
