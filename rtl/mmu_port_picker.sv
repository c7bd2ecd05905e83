// Queue choice of one port: strict priority, then deficit round robin

module mmu_port_picker
  import mmu_pkg::*;
(
  // Eligible queues of the port, by class
  input  logic [CLASSES-1:0]  candidate,
  input  logic [CLASSES-1:0]  strict,
  input  logic [CLASSES-1:0]  deficit_fits,
  input  logic [CLASSES-1:0]  deficit_fits_next_round,
  input  logic [CLASS_W-1:0]  last_served,
  input  logic                credit_waiting,
  input  logic                borrow,

  output logic                request,
  output logic [CLASSES-1:0]  choice,
  output logic                choice_strict,
  output logic                replenish,
  output logic                borrowed
);

  logic [CLASSES-1:0] strict_candidate;
  logic [CLASSES-1:0] fits_candidate;
  logic [CLASSES-1:0] round_candidate;
  logic [CLASSES-1:0] deficit_candidate;
  logic [CLASSES-1:0] rotating_choice;
  logic [CLASSES-1:0] strict_choice;
  logic [CLASSES-1:0] rotating_request;

  assign strict_candidate = candidate & strict;
  assign fits_candidate = candidate & ~strict & deficit_fits;
  assign round_candidate = candidate & ~strict & deficit_fits_next_round;
  assign deficit_candidate = candidate & ~strict;

  // Start a new round when no backlogged deficit queue has credit left,
  // including those whose head is still being read
  assign choice_strict = |strict_candidate;
  assign replenish = !choice_strict && !(|fits_candidate) && |deficit_candidate && !credit_waiting;
  assign request = choice_strict || |rotating_request;

  // Highest strict class first
  always_comb begin
    strict_choice = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (strict_candidate[c]) begin
        strict_choice = '0;
        strict_choice[c] = 1'b1;
      end
    end
  end

  // Round robin after the last served class. A queue without credit is
  // served only while a queue of the port waits for its next head, or at the
  // port's first pick after one made so, and the link does not idle in a
  // refill gap or after a stall. Such a pick is charged from zero, which
  // keeps the debt within one packet after the gaps.
  assign borrowed = !choice_strict && !(|fits_candidate) && !(replenish && |round_candidate) && borrow;
  assign rotating_request = |fits_candidate ? fits_candidate
                          : replenish && |round_candidate ? round_candidate
                          : borrow ? deficit_candidate
                          : '0;

  always_comb begin
    rotating_choice = '0;
    for (int step = CLASSES; step >= 1; step--) begin
      if (rotating_request[CLASS_W'(32'(last_served) + step)]) begin
        rotating_choice = '0;
        rotating_choice[CLASS_W'(32'(last_served) + step)] = 1'b1;
      end
    end
  end

  assign choice = choice_strict ? strict_choice : rotating_choice;

endmodule
