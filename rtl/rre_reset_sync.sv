// Reset synchronizer with asynchronous assertion and two-flop release.
module rre_reset_sync #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             rst_n_in,
  input  logic             test_mode,
  output logic             rst_n_out,
  output logic [PORTS-1:0] port_rst_n        // one for each port gate
);

  // One two-flop chain for the units and one for each port gate, so that every first
  // stage feeds its own second stage and nothing else.
  localparam int CHAINS = PORTS + 1;

  logic [CHAINS-1:0] first_stage;
  logic [CHAINS-1:0] last_stage;
  logic [CHAINS-1:0] released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      first_stage <= '1;
      last_stage <= first_stage;
    end
  end

  // TEST MODE BYPASS
  // Scan drives the reset from the pin in test mode. The bypass is the kit's AND-OR
  // cell, so that with test_mode at 0 the pin reaches nothing but the chains' clears.
  // A synthesized multiplexer kept the pin on a consensus term of its gate.
  for (genvar c = 0; c < CHAINS; c++) begin : gen_bypass
    AO21x1_ASAP7_75t_R u_bypass (
      .A1 (test_mode),
      .A2 (rst_n_in),
      .B  (last_stage[c]),
      .Y  (released[c])
    );
  end

  assign rst_n_out = released[0];
  assign port_rst_n = released[CHAINS-1:1];

endmodule
