// Single-port SRAM wrapper that picks the macro by depth and width.
module rre_sram #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  // Any other size builds no macro and leaves rdata undriven, which lint refuses.
  if (DEPTH == 64 && WIDTH == 28) begin : gen_64x28
    fakeram7_64x28 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 64 && WIDTH == 256) begin : gen_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 256) begin : gen_256x256
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 128) begin : gen_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
