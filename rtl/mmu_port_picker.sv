// Queue choice of one port: strict priority, then deficit round robin

module mmu_port_picker
  import mmu_pkg::*;
(
  // Eligible queues of the port, by class
  input  logic [CLASSES-1:0]                candidate,
  input  logic [CLASSES-1:0]                strict,
  input  logic [CLASSES-1:0]                fit,
  input  logic [CLASSES-1:0]                settling,
  input  logic [CLASSES-1:0][CLASSES-1:0]   no_later,
  input  logic                              credit_waiting,
  input  logic [CLASSES-1:0]                reading,
  input  logic [CLASS_W-1:0]                last_served,

  // A request that may wait a cycle for a queue that can't be picked yet
  output logic                              request,
  output logic                              request_waits,
  output logic [CLASSES-1:0]                choice,
  output logic                              choice_strict,
  output logic                              round
);

  logic [CLASSES-1:0] strict_candidate;
  logic [CLASSES-1:0] deficit_candidate;
  logic [CLASSES-1:0] fits_candidate;
  logic [CLASSES-1:0] known_candidate;
  logic [CLASSES-1:0] fresh_candidate;
  logic [CLASSES-1:0] earliest;
  logic [CLASSES-1:0] round_candidate;
  logic [CLASSES-1:0] rotating_request;
  logic [CLASSES-1:0] rotating_choice;
  logic [CLASSES-1:0] strict_choice;
  logic               round_waits;

  assign strict_candidate = candidate & strict;
  assign deficit_candidate = candidate & ~strict;
  assign fits_candidate = deficit_candidate & fit;

  // A queue whose division ends in this cycle is eligible with its finish
  // round not yet known; every other waiting queue's order is known
  assign known_candidate = deficit_candidate & ~settling;
  assign fresh_candidate = deficit_candidate & settling;

  // The waiting queues with the earliest finish round, among the candidates
  // alone and among them and the queues whose next head is being read
  logic [CLASSES-1:0] ranked;
  logic [CLASSES-1:0] ranked_first;

  assign ranked = known_candidate | (reading & ~strict & ~fit & ~settling);

  for (genvar a = 0; a < CLASSES; a++) begin : gen_earliest
    assign earliest[a] = known_candidate[a] && (~known_candidate | no_later[a]) == '1;
    assign ranked_first[a] = ranked[a] && (~ranked | no_later[a]) == '1;
  end

  // With no queue that fits, the port starts rounds up to the earliest finish
  // round. A queue whose finish round is not known yet is picked when it is
  // the only one. The round would rather wait a cycle for such a queue beside
  // others, for a queue whose next head is being read and that ranks first or
  // keeps deficit, so that no rounds pass it; it waits only where that costs
  // no dequeue.
  assign round_waits = (|known_candidate && |fresh_candidate) || credit_waiting
                     || |(ranked_first & ~known_candidate);
  assign round_candidate = |known_candidate ? earliest : fresh_candidate;

  assign choice_strict = |strict_candidate;
  assign round = !choice_strict && !(|fits_candidate);
  assign rotating_request = |fits_candidate ? fits_candidate : round_candidate;
  assign request = choice_strict || |rotating_request;
  assign request_waits = round && round_waits;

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

  // Round robin after the last served class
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
