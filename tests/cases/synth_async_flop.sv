// A register with an asynchronous clear outside the reset synchronizers.
module rre #(
  parameter int SLICES = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic rsp_tvalid,
  output logic rsp_tready
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_tready <= 1'b0;
    end else begin
      rsp_tready <= rsp_tvalid;
    end
  end

endmodule
