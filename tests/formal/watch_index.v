// Value chosen once by the prover and held for the whole trace.
module watch_index #(
  parameter WIDTH = 9
) (
  output [WIDTH-1:0] index
);

  (* anyconst *) reg [WIDTH-1:0] chosen;

  assign index = chosen;

endmodule
