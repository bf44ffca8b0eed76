// Models of the kit cells that the RTL instantiates, for the unit benches and the four-state run.
module AO21x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);

  assign Y = (A1 & A2) | B;

endmodule
