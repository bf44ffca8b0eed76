`timescale 1ns/1ps

module rre_slices3_tb;
  import rre_ref::*;

  // CLOCKS AND PORTS
  logic          core_clk = 0;
  logic          ring_clk = 0;
  logic          core_rst_n = 1;
  logic          ring_rst_n = 1;
  logic          rsp_tvalid = 0;
  logic          rsp_tready;
  logic [1023:0] rsp_tdata = '0;
  logic [127:0]  rsp_tkeep = '0;
  logic          rsp_tlast = 0;
  logic [34:0]   rsp_tuser = '0;
  logic          req_valid = 0;
  logic          req_ready;
  logic          req_op = 0;
  logic [7:0]    req_qpi = '0;
  logic [23:0]   req_psn = '0;
  logic [6:0]    req_npkts = '0;
  logic [2:0]    req_pmtu = '0;
  logic [63:0]   req_host_addr = '0;
  logic [63:0]   req_remote_addr = '0;
  logic [31:0]   req_lkey = '0;
  logic [31:0]   req_rkey = '0;
  logic [31:0]   req_length = '0;
  logic          req_last = 0;
  logic          hw_tvalid;
  logic [1023:0] hw_tdata;
  logic [127:0]  hw_tkeep;
  logic          hw_tlast;
  logic [96:0]   hw_tuser;
  logic          ack_valid;
  logic [7:0]    ack_qpi;
  logic [23:0]   ack_psn;
  logic          retry_valid;
  logic [7:0]    retry_qpi;
  logic [23:0]   retry_psn;
  logic [6:0]    retry_npkts;
  logic [63:0]   retry_remote_addr;
  logic [31:0]   retry_rkey;
  logic [31:0]   retry_length;
  logic          cq_valid;
  logic [7:0]    cq_qpi;
  logic [23:0]   cq_psn;
  logic [31:0]   cq_length;
  logic [1:0]    cq_status;
  logic          cq_last;
  logic          ring_in_valid = 0;
  logic          ring_in_ready;
  logic [7:0]    ring_in_data = '0;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic [15:0]   scan_out;

  always #0.357 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  rre #(.SLICES(3)) dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'h0), .scan_out (scan_out),
    .rsp_tvalid (rsp_tvalid), .rsp_tready (rsp_tready), .rsp_tdata (rsp_tdata), .rsp_tkeep (rsp_tkeep),
    .rsp_tlast (rsp_tlast), .rsp_tuser (rsp_tuser),
    .req_valid (req_valid), .req_ready (req_ready), .req_op (req_op), .req_qpi (req_qpi), .req_psn (req_psn),
    .req_npkts (req_npkts), .req_pmtu (req_pmtu), .req_host_addr (req_host_addr),
    .req_remote_addr (req_remote_addr), .req_lkey (req_lkey), .req_rkey (req_rkey),
    .req_length (req_length), .req_last (req_last),
    .hw_tvalid (hw_tvalid), .hw_tready (1'b1), .hw_tdata (hw_tdata), .hw_tkeep (hw_tkeep),
    .hw_tlast (hw_tlast), .hw_tuser (hw_tuser),
    .ack_valid (ack_valid), .ack_ready (1'b1), .ack_qpi (ack_qpi), .ack_psn (ack_psn),
    .retry_valid (retry_valid), .retry_ready (1'b1), .retry_qpi (retry_qpi), .retry_psn (retry_psn),
    .retry_npkts (retry_npkts), .retry_remote_addr (retry_remote_addr), .retry_rkey (retry_rkey),
    .retry_length (retry_length),
    .cq_valid (cq_valid), .cq_ready (1'b1), .cq_qpi (cq_qpi), .cq_psn (cq_psn), .cq_length (cq_length),
    .cq_status (cq_status), .cq_last (cq_last),
    .ring_in_valid (ring_in_valid), .ring_in_ready (ring_in_ready), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_ready (1'b1), .ring_out_data (ring_out_data)
  );

  // CHECKS
  model_c m;
  longint cycle = 0;
  bit     judging = 0;
  bit     done = 0;

  task automatic fail(string reason);
    if (!done) begin
      done = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  // The reference model judges every output; it is built for three slices.
  always @(posedge core_clk) begin
    cycle++;
    if (judging && core_rst_n) begin
      if (cq_valid) m.cq_offer(cq_qpi, cq_psn, cq_length, int'(cq_status), cq_last, 1'b1, cycle);
      if (ack_valid) m.ack_offer(ack_qpi, ack_psn, 1'b1, cycle);
      if (hw_tvalid) m.hw_beat(hw_tuser[63:0], hw_tuser[95:64], hw_tuser[96], hw_tlast, hw_tdata, hw_tkeep, cycle);
      if (retry_valid)
        m.retry_taken(retry_qpi, retry_psn, int'(retry_npkts), retry_remote_addr, retry_rkey, retry_length, cycle);
      if (m.failed) fail(m.failure);
    end
  end

  // STIMULUS
  task automatic open_qp(bit [7:0] qpi, bit [23:0] psn);
    @(negedge core_clk);
    req_valid = 1;
    req_op = 1;
    req_qpi = qpi;
    req_psn = psn;
    req_pmtu = 3'd1;
    do @(posedge core_clk); while (!req_ready);
    m.open_qp(qpi, psn, 1, cycle);
    @(negedge core_clk);
    req_valid = 0;
  endtask

  task automatic register(read_c r);
    @(negedge core_clk);
    req_valid = 1;
    req_op = 0;
    req_qpi = r.qpi;
    req_psn = r.psn;
    req_npkts = 7'(r.npkts);
    req_host_addr = r.host_addr;
    req_remote_addr = r.remote_addr;
    req_lkey = r.lkey;
    req_rkey = r.rkey;
    req_length = r.length;
    req_last = r.last;
    do @(posedge core_clk); while (!req_ready);
    m.register_read(r, cycle);
    @(negedge core_clk);
    req_valid = 0;
    repeat (64) @(negedge core_clk);
  endtask

  task automatic send(read_c r, int k);
    int beats;
    beats = (r.packet_bytes(k) + 127) / 128;
    for (int b = 0; b < beats; b++) begin
      int left;
      @(negedge core_clk);
      for (int w = 0; w < 32; w++) rsp_tdata[32*w +: 32] = payload_word(r.qpi, r.psn_of(k), r.nonce, b * 32 + w);
      left = r.packet_bytes(k) - b * 128;
      rsp_tkeep = (left >= 128) ? '1 : ((128'd1 << left) - 128'd1);
      rsp_tlast = (b == beats - 1);
      rsp_tuser = {1'b0, r.opcode_of(k), r.psn_of(k), r.qpi};
      rsp_tvalid = 1;
      do @(posedge core_clk); while (!rsp_tready);
      if (b == 0) void'(m.header(r.qpi, r.psn_of(k), r.opcode_of(k), 1'b0, r.packet_bytes(k), r.nonce, cycle));
    end
    @(negedge core_clk);
    rsp_tvalid = 0;
  endtask

  function automatic read_c make_read(bit [7:0] qpi, bit [23:0] psn, int id);
    read_c r;
    r = new();
    r.id = id;
    r.nonce = 32'h5EED0000 + 32'(id);
    r.qpi = qpi;
    r.psn = psn;
    r.npkts = 2;
    r.pmtu = 256;
    r.length = 300;
    r.host_addr = 64'h0000_0040_0000_0000 + 64'(id) * 64'h10000;
    r.remote_addr = 64'h0000_0900_0000_0000 + 64'(id) * 64'h10000;
    r.lkey = 32'h1000 + 32'(id);
    r.rkey = 32'h2000 + 32'(id);
    r.last = 1;
    return r;
  endfunction

  // RING
  task automatic ring_read(bit [7:0] addr, output bit [31:0] value);
    bit [7:0] frame[6];
    bit [7:0] back[6];
    frame = '{8'h00, addr, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      for (int i = 0; i < 6; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = frame[i];
        do @(posedge ring_clk); while (!ring_in_ready);
        @(negedge ring_clk);
        ring_in_valid = 0;
      end
      for (int i = 0; i < 6; i++) begin
        do @(posedge ring_clk); while (!ring_out_valid);
        back[i] = ring_out_data;
      end
    join
    if (back[0] != 8'h80 || back[1] != addr) fail($sformatf("ring response %02h %02h to a read of 0x%02h", back[0], back[1], addr));
    value = {back[5], back[4], back[3], back[2]};
  endtask

  // TEST
  initial begin
    read_c     near;
    read_c     far;
    read_c     built;
    bit [31:0] values[8];
    string     s;
    m = new(3);
    #3;
    core_rst_n = 0;
    ring_rst_n = 0;
    judging = 1;
    #45;
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (80) @(negedge core_clk);

    // a QP index of slice 3 is refused at once, even after an OPEN
    open_qp(8'h05, 24'h000100);
    open_qp(8'hC5, 24'h000200);
    near = make_read(8'h05, 24'h000100, 1);
    far = make_read(8'hC5, 24'h000200, 2);
    built = make_read(8'h85, 24'h000300, 3);
    register(near);
    register(far);
    send(near, 0);
    send(far, 0);
    send(far, 1);
    send(near, 1);

    // slice 2 is built and works
    open_qp(8'h85, 24'h000300);
    register(built);
    send(built, 0);
    send(built, 1);
    repeat (200) @(negedge core_clk);
    if (!m.idle()) fail($sformatf("not finished:%s", m.pending()));

    // the two dropped packets are counted as refused
    for (int i = 0; i < 8; i++) ring_read(8'h10 + 8'(i), values[i]);
    s = m.check_counters(values);
    if (s != "") fail(s);
    if (values[5] != 2) fail($sformatf("REFUSED reads %0d, expected 2", values[5]));
    if (!done) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  initial begin
    #200000;
    fail("watchdog");
  end

endmodule
