// One row of a restoring division, two quotient bits a row
//
// The row takes the partial remainder with the next two dividend bits below
// it, W bits wide, and subtracts the largest of 0, Q, 2Q and 3Q that fits.
// The remainder of a row is below Q and never wider than its input, so the
// first rows of a division are narrow and short.

module mmu_divide_row
  import mmu_pkg::*;
#(
  parameter int W = 2
) (
  input  logic [W-1:0]          dividend,
  input  logic [LENGTH_W-1:0]   divisor,
  input  logic [LENGTH_W+1:0]   divisor3,
  output logic [1:0]            digit,
  output logic [W-1:0]          remainder
);

  logic [LENGTH_W:0]   divisor2;
  logic [W:0]          less1;
  logic [W:0]          less2;
  logic [W:0]          less3;
  logic                fits1;
  logic                fits2;
  logic                fits3;

  assign divisor2 = {divisor, 1'b0};

  // A multiple fits when it has no bit above the row and the row holds it
  assign less1 = {1'b0, dividend} - (W + 1)'(divisor);
  assign less2 = {1'b0, dividend} - (W + 1)'(divisor2);
  assign less3 = {1'b0, dividend} - (W + 1)'(divisor3);
  assign fits1 = (divisor >> W) == '0 && !less1[W];
  assign fits2 = (divisor2 >> W) == '0 && !less2[W];
  assign fits3 = (divisor3 >> W) == '0 && !less3[W];

  assign digit = fits3 ? 2'd3 : fits2 ? 2'd2 : fits1 ? 2'd1 : 2'd0;
  assign remainder = fits3 ? less3[W-1:0]
                   : fits2 ? less2[W-1:0]
                   : fits1 ? less1[W-1:0]
                   : dividend;

endmodule
