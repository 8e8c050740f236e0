// One revision bit, taken from a metal-programmable pair of tie cells.
module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  // The tie that is not selected keeps its cell but drives nothing, so a
  // metal-only revision can move the output onto it.
  assign value = VALUE ? high : low;

endmodule
