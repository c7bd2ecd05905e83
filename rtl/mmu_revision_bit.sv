// Revision bit wrapper

module mmu_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both tie cells, so that a metal change alone can move the output to the other one
  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
