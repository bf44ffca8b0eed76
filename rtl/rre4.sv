// Read-response engine with all four slices, for the hierarchical layout.
module rre4 (
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Response stream
  input  logic          rsp_tvalid,
  output logic          rsp_tready,
  input  logic [1023:0] rsp_tdata,
  input  logic [127:0]  rsp_tkeep,
  input  logic          rsp_tlast,
  input  logic [34:0]   rsp_tuser,

  // Read registration
  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_op,
  input  logic [7:0]    req_qpi,
  input  logic [23:0]   req_psn,
  input  logic [6:0]    req_npkts,
  input  logic [2:0]    req_pmtu,
  input  logic [63:0]   req_host_addr,
  input  logic [63:0]   req_remote_addr,
  input  logic [31:0]   req_lkey,
  input  logic [31:0]   req_rkey,
  input  logic [31:0]   req_length,
  input  logic          req_last,

  // Host write
  output logic          hw_tvalid,
  input  logic          hw_tready,
  output logic [1023:0] hw_tdata,
  output logic [127:0]  hw_tkeep,
  output logic          hw_tlast,
  output logic [96:0]   hw_tuser,

  // Acknowledgment, reissue and completion
  output logic          ack_valid,
  input  logic          ack_ready,
  output logic [7:0]    ack_qpi,
  output logic [23:0]   ack_psn,
  output logic          retry_valid,
  input  logic          retry_ready,
  output logic [7:0]    retry_qpi,
  output logic [23:0]   retry_psn,
  output logic [6:0]    retry_npkts,
  output logic [63:0]   retry_remote_addr,
  output logic [31:0]   retry_rkey,
  output logic [31:0]   retry_length,
  output logic          cq_valid,
  input  logic          cq_ready,
  output logic [7:0]    cq_qpi,
  output logic [23:0]   cq_psn,
  output logic [31:0]   cq_length,
  output logic [1:0]    cq_status,
  output logic          cq_last,

  // Register ring
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [7:0]    ring_out_data
);

  rre #(.SLICES(4)) u_rre (.*);

endmodule
