// DWRR deficits and rounds of every port
//
// A DWRR queue may be picked while its deficit is not negative, and one
// packet may overdraw it. Each port counts its rounds. A queue whose charge
// overdraws it waits for the round at which its quanta cover the debt, its
// finish round, and then holds the rest of those quanta as its deficit. The
// finish round is a base round plus ceil(debt / quantum), found by a division
// that takes four cycles, so it is known before the queue's next head is back
// from its refill (plan, section Scheduler loop).
//
// A pick that no fitting queue could take is a round pick: its port's rounds
// go on to the picked queue's finish round in one step, and every waiting
// queue whose finish round is no later fits from then on. The order of the
// waiting queues' finish rounds is kept per port in registers, so the pick
// loop finds the earliest with a few gates.
//
// The base is the port's count, or the queue's own finish round where a round
// pick passed the queue while it could not be picked, so it keeps those rounds.

module mmu_deficit
  import mmu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic [CLASSES-1:0]                           class_strict,
  input  logic [CLASSES-1:0][LENGTH_W-1:0]             quantum,

  // The pick of the cycle before, charged in this cycle
  input  logic                                         pick_valid,
  input  logic [QUEUE_W-1:0]                           pick_queue,
  input  logic                                         pick_round,
  input  logic                                         pick_clears,
  input  logic [LENGTH_W-1:0]                          pick_length,

  // Queues with a cached head that their credit or a bank holds back
  input  logic [QUEUES-1:0]                            held,

  // Deficit not negative; charge still in the division; finish round rank,
  // [a][b] set when a ranks before b (ties go to the lower class)
  output logic [QUEUES-1:0]                            fit,
  output logic [QUEUES-1:0]                            settling,
  output logic [PORTS-1:0][CLASSES-1:0][CLASSES-1:0]   no_later
);

  // Rounds are counted modulo 2^17. A waiting queue's finish round lies at
  // most 16,383 rounds ahead of its port's count. A division starts at most
  // 16,384 rounds behind the count and sees two round picks of up to 16,384
  // rounds each before it ends, so the compares at its end are taken on
  // differences inside the signed range. A queue passed by more than that
  // before its next charge is charged from the count again.
  localparam int ROUND_W = 17;

  logic [QUEUES-1:0][LENGTH_W-1:0]  credit;
  logic [QUEUES-1:0][ROUND_W-1:0]   finish;
  logic [PORTS-1:0][ROUND_W-1:0]    rounds;
  logic [QUEUES-1:0]                fresh;

  // ---------------------------------------------------------------------------
  // Charge of the pick of the cycle before

  logic [PORT_W-1:0]      charge_port;
  logic [CLASS_W-1:0]     charge_class;
  logic [LENGTH_W-1:0]    charge_credit;
  logic [ROUND_W-1:0]     charge_finish;
  logic [ROUND_W-1:0]     port_rounds;
  logic [ROUND_W-1:0]     rounds_left;
  logic [ROUND_W-1:0]     charge_rounds;
  logic [ROUND_W-1:0]     charge_base;
  logic [ROUND_W-1:0]     owed_limit;
  logic                   charge_jumps;
  logic                   charge_owed;
  logic [LENGTH_W:0]      spent;
  logic                   charge_plain;
  logic                   overdrawn;

  assign charge_port = pick_queue[QUEUE_W-1:CLASS_W];
  assign charge_class = pick_queue[CLASS_W-1:0];
  assign charge_credit = credit[pick_queue];
  assign charge_finish = finish[pick_queue];
  assign port_rounds = rounds[charge_port];

  // A round pick takes its port's rounds to the picked queue's finish round,
  // unless they are there already
  assign rounds_left = port_rounds - charge_finish;
  assign charge_jumps = pick_round && rounds_left[ROUND_W-1];
  assign charge_rounds = charge_jumps ? charge_finish : port_rounds;

  // A queue that rounds passed, or that was picked before its division ended
  // and so lies ahead of them, counts its next finish round on from its own.
  // It keeps the passed rounds of about one longest packet, 2^(14 - m) rounds
  // for a quantum of 2^m to 2^(m+1) - 1 bytes.
  logic behind;
  logic ahead;

  assign behind = !rounds_left[ROUND_W-1] && rounds_left != '0;
  assign ahead = rounds_left[ROUND_W-1:ROUND_W-3] == 3'b111;

  always_comb begin
    if (fresh[pick_queue] || charge_jumps || !(behind || ahead)) begin
      charge_base = charge_rounds;
    end else if (behind && rounds_left > owed_limit) begin
      charge_base = port_rounds - owed_limit;
    end else begin
      charge_base = charge_finish;
    end
  end

  // A queue that rounds passed may fit again at once, so it stays fit while
  // its division runs
  assign charge_owed = !fresh[pick_queue] && !charge_jumps && behind;

  // A queue served alone or emptied by the pick, or a strict class, keeps no deficit
  assign charge_plain = pick_clears || class_strict[charge_class];
  assign spent = {1'b0, charge_credit} - {1'b0, pick_length};
  assign overdrawn = pick_valid && !charge_plain && spent[LENGTH_W];

  // ---------------------------------------------------------------------------
  // Division of the debt less one by the quantum: rows of two bits, two in
  // the charge cycle, two in each of the next two and one in the last

  logic [LENGTH_W-1:0]    charge_dividend;
  logic [LENGTH_W-1:0]    charge_quantum;
  logic [LENGTH_W+1:0]    charge_quantum3;
  logic [1:0]             digit0;
  logic [1:0]             digit1;
  logic [1:0]             rest0;
  logic [3:0]             rest1;

  // The debt is pick_length - charge_credit, from 1 to 16,383 bytes, and the
  // dividend is the debt less one, which is the inverse of the negative sum
  assign charge_dividend = ~spent[LENGTH_W-1:0];
  assign charge_quantum = quantum[charge_class];

  always_comb begin
    owed_limit = ROUND_W'(1) << 14;
    for (int m = 0; m < LENGTH_W; m++) begin
      if (charge_quantum[m]) begin
        owed_limit = ROUND_W'(1) << (14 - m);
      end
    end
  end
  assign charge_quantum3 = (LENGTH_W + 2)'(charge_quantum) + (LENGTH_W + 2)'({charge_quantum, 1'b0});

  mmu_divide_row #(.W(2)) u_row0 (
    .dividend (charge_dividend[13:12]),
    .divisor  (charge_quantum),
    .divisor3 (charge_quantum3),
    .digit    (digit0),
    .remainder(rest0)
  );

  mmu_divide_row #(.W(4)) u_row1 (
    .dividend ({rest0, charge_dividend[11:10]}),
    .divisor  (charge_quantum),
    .divisor3 (charge_quantum3),
    .digit    (digit1),
    .remainder(rest1)
  );

  // Stage registers: the queue, its quantum, the round that the debt counts
  // from plus one, and the remainder with the quotient bits and the dividend bits left
  logic [3:1]             stage_valid;
  logic [QUEUE_W-1:0]     stage1_queue;
  logic [QUEUE_W-1:0]     stage2_queue;
  logic [QUEUE_W-1:0]     stage3_queue;
  logic [LENGTH_W-1:0]    stage1_quantum;
  logic [LENGTH_W-1:0]    stage2_quantum;
  logic [LENGTH_W-1:0]    stage3_quantum;
  logic [LENGTH_W+1:0]    stage1_quantum3;
  logic [LENGTH_W+1:0]    stage2_quantum3;
  logic [LENGTH_W+1:0]    stage3_quantum3;
  logic [ROUND_W-1:0]     stage1_rounds;
  logic [ROUND_W-1:0]     stage2_rounds;
  logic [ROUND_W-1:0]     stage3_rounds;

  logic [3:0]             stage1_rest;
  logic [3:0]             stage1_digits;
  logic [9:0]             stage1_dividend;
  logic [7:0]             stage2_rest;
  logic [7:0]             stage2_digits;
  logic [5:0]             stage2_dividend;
  logic [11:0]            stage3_rest;
  logic [11:0]            stage3_digits;
  logic [1:0]             stage3_dividend;

  logic [1:0]             digit2;
  logic [1:0]             digit3;
  logic [1:0]             digit4;
  logic [1:0]             digit5;
  logic [1:0]             digit6;
  logic [5:0]             rest2;
  logic [7:0]             rest3;
  logic [9:0]             rest4;
  logic [11:0]            rest5;
  logic [13:0]            rest6;

  mmu_divide_row #(.W(6)) u_row2 (
    .dividend ({stage1_rest, stage1_dividend[9:8]}),
    .divisor  (stage1_quantum),
    .divisor3 (stage1_quantum3),
    .digit    (digit2),
    .remainder(rest2)
  );

  mmu_divide_row #(.W(8)) u_row3 (
    .dividend ({rest2, stage1_dividend[7:6]}),
    .divisor  (stage1_quantum),
    .divisor3 (stage1_quantum3),
    .digit    (digit3),
    .remainder(rest3)
  );

  mmu_divide_row #(.W(10)) u_row4 (
    .dividend ({stage2_rest, stage2_dividend[5:4]}),
    .divisor  (stage2_quantum),
    .divisor3 (stage2_quantum3),
    .digit    (digit4),
    .remainder(rest4)
  );

  mmu_divide_row #(.W(12)) u_row5 (
    .dividend ({rest4, stage2_dividend[3:2]}),
    .divisor  (stage2_quantum),
    .divisor3 (stage2_quantum3),
    .digit    (digit5),
    .remainder(rest5)
  );

  mmu_divide_row #(.W(14)) u_row6 (
    .dividend ({stage3_rest, stage3_dividend}),
    .divisor  (stage3_quantum),
    .divisor3 (stage3_quantum3),
    .digit    (digit6),
    .remainder(rest6)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], overdrawn};
    end
  end

  // Each stage's registers load only behind a charge or a valid stage
  logic [3:1] stage_clk;

  for (genvar k = 1; k <= 3; k++) begin : gen_stage_gate
    mmu_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (k == 1 ? pick_valid : stage_valid[k == 1 ? 1 : k - 1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1_queue <= pick_queue;
    stage1_quantum <= charge_quantum;
    stage1_quantum3 <= charge_quantum3;
    stage1_rounds <= charge_base + ROUND_W'(1);
    stage1_rest <= rest1;
    stage1_digits <= {digit0, digit1};
    stage1_dividend <= charge_dividend[9:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_queue <= stage1_queue;
    stage2_quantum <= stage1_quantum;
    stage2_quantum3 <= stage1_quantum3;
    stage2_rounds <= stage1_rounds;
    stage2_rest <= rest3;
    stage2_digits <= {stage1_digits, digit2, digit3};
    stage2_dividend <= stage1_dividend[5:0];
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3_queue <= stage2_queue;
    stage3_quantum <= stage2_quantum;
    stage3_quantum3 <= stage2_quantum3;
    stage3_rounds <= stage2_rounds;
    stage3_rest <= rest5;
    stage3_digits <= {stage2_digits, digit4, digit5};
    stage3_dividend <= stage2_dividend[1:0];
  end

  // ---------------------------------------------------------------------------
  // Last cycle of the division: the finish round, the deficit to hold once
  // it is reached, and the order against the port's other queues

  logic [PORT_W-1:0]         done_port;
  logic [CLASS_W-1:0]        done_class;
  logic [LENGTH_W-1:0]       done_quotient;
  logic [ROUND_W-1:0]        done_finish;
  logic [LENGTH_W-1:0]       done_credit;
  logic [ROUND_W-1:0]        done_margin;
  // Class 0 is never after, and the last class never before, another
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLASSES-1:0]        done_no_later;
  logic [CLASSES-1:0]        done_no_earlier;
  /* verilator lint_on UNUSEDSIGNAL */

  assign done_port = stage3_queue[QUEUE_W-1:CLASS_W];
  assign done_class = stage3_queue[CLASS_W-1:0];
  assign done_quotient = {stage3_digits, digit6};

  // ceil(debt / quantum) = quotient + 1, and what is left of the last
  // quantum is quantum - 1 - remainder
  assign done_finish = stage3_rounds + ROUND_W'(done_quotient);
  assign done_credit = stage3_quantum + ~rest6;
  assign done_margin = rounds[done_port] - done_finish;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [ROUND_W-1:0] gap;
      gap = finish[{done_port, CLASS_W'(c)}] - done_finish;
      done_no_later[c] = !gap[ROUND_W-1];
      done_no_earlier[c] = gap[ROUND_W-1] || gap == '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue state

  for (genvar q = 0; q < QUEUES; q++) begin : gen_queue
    localparam int PORT = q / CLASSES;
    localparam int CLASS = q % CLASSES;

    logic charged;
    logic done;
    logic reached;
    logic passed;

    assign charged = pick_valid && pick_queue == QUEUE_W'(q);
    assign done = stage_valid[3] && stage3_queue == QUEUE_W'(q);

    // The round pick of the cycle before reaches this queue's finish round
    assign reached = pick_valid && pick_round && charge_port == PORT_W'(PORT)
                  && no_later[PORT][CLASS][charge_class] && !settling[q];
    assign passed = reached || (pick_valid && pick_round && charge_port == PORT_W'(PORT) && fit[q] && !charged);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fit[q] <= 1'b1;
        settling[q] <= 1'b0;
      end else if (class_strict[CLASS]) begin
        fit[q] <= 1'b1;
        settling[q] <= done ? 1'b0 : settling[q];
      end else if (charged) begin
        fit[q] <= !overdrawn || charge_owed;
        settling[q] <= overdrawn;
      end else if (done) begin
        fit[q] <= !done_margin[ROUND_W-1];
        settling[q] <= 1'b0;
      end else if (reached) begin
        fit[q] <= 1'b1;
      end
    end

    // A queue emptied, or held for its credit or a bank while rounds pass it,
    // counts from the port's rounds at its next charge
    always_ff @(posedge clk) begin
      if (!rst_n || class_strict[CLASS] || (charged && charge_plain)) begin
        fresh[q] <= 1'b1;
      end else if (charged && overdrawn) begin
        fresh[q] <= 1'b0;
      end else if (passed && held[q]) begin
        fresh[q] <= 1'b1;
      end
    end

    // The deficit is written by a charge or at the end of a division, and
    // cleared by reset or a strict class; the enable is known at the start
    // of the cycle. An overdrawn charge's sum is replaced when its division ends.
    logic                credit_enable;
    logic                credit_clk;
    logic [LENGTH_W-1:0] credit_held;

    assign credit_enable = !rst_n || class_strict[CLASS] || charged || done;

    mmu_clock_gate u_credit_gate (
      .clk        (clk),
      .enable     (credit_enable),
      .test_enable(scan_en),
      .gated_clk  (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!rst_n || class_strict[CLASS] || (charged && charge_plain)) begin
        credit_held <= '0;
      end else if (charged) begin
        credit_held <= spent[LENGTH_W-1:0];
      end else begin
        credit_held <= done_credit;
      end
    end

    assign credit[q] = credit_held;

    // The finish round is written only when a division ends, and read only
    // while the queue waits
    logic               finish_clk;
    logic [ROUND_W-1:0] finish_held;

    mmu_clock_gate u_finish_gate (
      .clk        (clk),
      .enable     (done),
      .test_enable(scan_en),
      .gated_clk  (finish_clk)
    );

    always_ff @(posedge finish_clk) begin
      finish_held <= done_finish;
    end

    assign finish[q] = finish_held;
  end

  // Finish round order of each port's queues, one register a pair, set when
  // the lower class ranks first: its finish round is no later than the other's.
  // A pair is rewritten when the division of either queue ends.
  for (genvar p = 0; p < PORTS; p++) begin : gen_order
    for (genvar a = 0; a < CLASSES; a++) begin : gen_row
      for (genvar b = 0; b < CLASSES; b++) begin : gen_entry
        if (a == b) begin : gen_same
          assign no_later[p][a][b] = 1'b1;
        end else if (a < b) begin : gen_pair
          logic first;
          logic load_a;
          logic load_b;

          // The division that ends for one queue of the pair sets its order;
          // a and b differ, so at most one of the two loads
          assign load_a = stage_valid[3] && done_port == PORT_W'(p) && done_class == CLASS_W'(a);
          assign load_b = stage_valid[3] && done_port == PORT_W'(p) && done_class == CLASS_W'(b);

          always_ff @(posedge clk) begin
            if (load_a || load_b) begin
              first <= load_a ? done_no_later[b] : done_no_earlier[a];
            end
          end

          assign no_later[p][a][b] = first;
        end else begin : gen_mirror
          assign no_later[p][a][b] = !gen_row[b].gen_entry[a].gen_pair.first;
        end
      end
    end
  end

  // Rounds of each port, taken at the charge of a round pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds <= '0;
    end else if (pick_valid) begin
      rounds[charge_port] <= charge_rounds;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && stage_valid[3] && stage3_queue == pick_queue))
        else $error("deficit: charge of a queue whose division ends");
      assert (!(pick_valid && settling[pick_queue]))
        else $error("deficit: pick of queue %0d before its division ends", pick_queue);
    end
  end

endmodule
