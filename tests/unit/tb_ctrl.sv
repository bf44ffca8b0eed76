// Top-level checks of registration, classification, reissue and retirement.
module tb_ctrl;

  parameter int SLICES = 4;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b0;
  logic [15:0]   scan_out;

  logic          rsp_tvalid = 1'b0;
  logic          rsp_tready;
  logic [1023:0] rsp_tdata = '0;
  logic [127:0]  rsp_tkeep = '0;
  logic          rsp_tlast = 1'b0;
  logic [34:0]   rsp_tuser = '0;

  logic          req_valid = 1'b0;
  logic          req_ready;
  logic          req_op = 1'b0;
  logic [7:0]    req_qpi = '0;
  logic [23:0]   req_psn = '0;
  logic [6:0]    req_npkts = '0;
  logic [2:0]    req_pmtu = '0;
  logic [63:0]   req_host_addr = '0;
  logic [63:0]   req_remote_addr = '0;
  logic [31:0]   req_lkey = '0;
  logic [31:0]   req_rkey = '0;
  logic [31:0]   req_length = '0;
  logic          req_last = 1'b0;

  logic          hw_tvalid;
  logic          hw_tready = 1'b1;
  logic [1023:0] hw_tdata;
  logic [127:0]  hw_tkeep;
  logic          hw_tlast;
  logic [96:0]   hw_tuser;

  logic          ack_valid;
  logic          ack_ready = 1'b1;
  logic [7:0]    ack_qpi;
  logic [23:0]   ack_psn;
  logic          retry_valid;
  logic          retry_ready = 1'b1;
  logic [7:0]    retry_qpi;
  logic [23:0]   retry_psn;
  logic [6:0]    retry_npkts;
  logic [63:0]   retry_remote_addr;
  logic [31:0]   retry_rkey;
  logic [31:0]   retry_length;
  logic          cq_valid;
  logic          cq_ready = 1'b1;
  logic [7:0]    cq_qpi;
  logic [23:0]   cq_psn;
  logic [31:0]   cq_length;
  logic [1:0]    cq_status;
  logic          cq_last;

  logic          ring_in_valid = 1'b0;
  logic          ring_in_ready;
  logic [7:0]    ring_in_data = '0;
  logic          ring_out_valid;
  logic          ring_out_ready = 1'b1;
  logic [7:0]    ring_out_data;

  rre #(.SLICES(SLICES)) dut (
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .*
  );

  always #1 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // MONITORS
  typedef struct {
    logic [63:0]   line;
    logic [31:0]   lkey;
    logic          first;
    logic          last;
    logic [1023:0] data;
    logic [127:0]  keep;
    int            cycle;
  } hw_beat_t;

  hw_beat_t      hw_seen [$];
  logic [63:0]   cq_seen [$];
  int            cq_cycle [$];
  logic [31:0]   ack_seen [$];
  logic [166:0]  retry_seen [$];
  int            retry_cycle [$];
  int            cycle = 0;
  int            errors = 0;
  int            checks = 0;
  int            count_accepted = 0;
  int            count_duplicate = 0;
  int            count_stray = 0;
  int            count_stale = 0;
  int            count_error = 0;
  int            count_refused = 0;
  int            req_take_cycle [$];

  // Random traffic keeps a byte image of host memory instead of the beat queue.
  bit            memory_mode = 1'b0;
  logic [7:0]    host_memory [longint];
  int            reads_of_cq [logic [31:0]];
  longint        read_host [int];
  int            read_length [int];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (hw_tvalid && hw_tready && memory_mode) begin
      for (int b = 0; b < 128; b++) begin
        if (hw_tkeep[b]) begin
          longint address;
          address = longint'(hw_tuser[63:0]) + b;
          check(!host_memory.exists(address), $sformatf("host byte %h written twice", address));
          host_memory[address] = hw_tdata[8 * b +: 8];
        end
      end
    end else if (hw_tvalid && hw_tready) begin
      hw_seen.push_back('{hw_tuser[63:0], hw_tuser[95:64], hw_tuser[96], hw_tlast, hw_tdata, hw_tkeep, cycle});
    end
    if (cq_valid && cq_ready && memory_mode && reads_of_cq.exists({cq_qpi, cq_psn})) begin
      int read;
      int missing;
      read = reads_of_cq[{cq_qpi, cq_psn}];
      missing = 0;
      for (int i = 0; i < read_length[read]; i++) begin
        missing += int'(!host_memory.exists(read_host[read] + i));
      end
      check(missing == 0, $sformatf("completion of qpi %0d psn %0d before %0d of its bytes", cq_qpi, cq_psn, missing));
    end
    if (cq_valid && cq_ready) begin
      cq_seen.push_back({cq_qpi, cq_psn, cq_length[28:0], cq_status, cq_last});
      cq_cycle.push_back(cycle);
    end
    if (ack_valid && ack_ready) begin
      ack_seen.push_back({ack_qpi, ack_psn});
    end
    if (retry_valid && retry_ready) begin
      retry_seen.push_back({retry_qpi, retry_psn, retry_npkts, retry_remote_addr, retry_rkey, retry_length});
      retry_cycle.push_back(cycle);
    end
    if (req_valid && req_ready) begin
      req_take_cycle.push_back(cycle);
    end
  end

  // INTERNAL CHECKS
  // The dispatch rule must keep the reissue queue from overflowing, which rests on a push
  // coming nine cycles after its item left ingress, in an even cycle, from an item the
  // pool did not find quiet. Every report of a completing packet must find the QP
  // recorded at its decision, the service request port that refused appends and the
  // engine share takes one writer a cycle, and accepted packets are reported in even
  // cycles only, since timer restarts share a port with the odd-cycle row reads of
  // services.
  int track_depth = 0;
  logic [9:0] disp_history = '0;
  logic [9:0] quiet_history = '0;

  always @(posedge core_clk) begin
    disp_history <= {disp_history[8:0], dut.u_retire.disp_any};
    quiet_history <= {quiet_history[8:0], dut.u_retire.item_quiet};
    if (!dut.u_retire.rst_n || !core_rst_n) begin
      track_depth <= 0;
    end else begin
      if (dut.u_retire.accept_valid && dut.u_retire.odd) begin
        check(1'b0, "accepted packet reported in an odd cycle");
      end
      if (dut.u_retire.retry_push && (dut.u_retire.odd || !disp_history[7] || quiet_history[3])) begin
        check(1'b0, "reissue push out of step with its item");
      end
      if (int'(dut.u_retire.note_append && !dut.u_retire.direct_note) +
          int'(dut.u_retire.eng_abort || dut.u_retire.eng_stop || dut.u_retire.eng_yield || dut.u_retire.eng_grant ||
               dut.u_retire.walk_take) > 1) begin
        check(1'b0, "two writers on the service request port");
      end
      if (dut.u_retire.eng_grant && (dut.u_retire.walk_take || dut.u_retire.seq_go)) begin
        check(1'b0, "a retirement row read granted an odd slot that is taken");
      end
      if (dut.u_retire.walk_take && (dut.u_retire.disp_valid & dut.u_retire.eng_slices) != '0) begin
        check(1'b0, "a retirement row read taken in an even slot of a header");
      end
      if (dut.u_retire.ret_push && dut.u_retire.ret_fill == 2'd3 && !dut.u_retire.ret_hand) begin
        check(1'b0, "retirement queue overflow");
      end
      if (dut.u_retire.issue_even && dut.u_retire.late_valid) begin
        check(1'b0, "a descriptor read issued for a pool read slot that an item takes");
      end
      if (dut.u_retire.append_now && dut.u_retire.work_count[4]) begin
        check(1'b0, "a READ appended to a ring of 16");
      end
      if (dut.u_retire.probe_set && dut.u_retire.probe_valid && !dut.u_retire.probe_taken && !dut.u_retire.probe_cancel) begin
        check(1'b0, "a timer probe replaced one that waits");
      end
      if (dut.u_retire.retry_push && !dut.u_retire.retry_pop && dut.u_retire.retry_fill == 2'd3) begin
        check(1'b0, "reissue queue overflow");
      end
      if (dut.u_retire.done_ready && track_depth == 0 && !dut.u_retire.track_push) begin
        check(1'b0, "completing packet reported with no QP recorded");
      end
      if (track_depth > 16) begin
        check(1'b0, "more than 16 completing packets recorded");
      end
      track_depth <= track_depth + int'(dut.u_retire.track_push) - int'(dut.u_retire.done_ready);
    end
  end


  // RESET AND REGISTRATION CHECKS
  // Every completion and acknowledgment after a core reset belongs to a READ taken since
  // that reset, and every reissue to a QP with such a READ. The valid and ready outputs
  // are low while the reset is asserted, and no valid or ready output, nor the status
  // and last flag of cq_, is unknown once the reset has acted (the last shows only in
  // four-state runs). Each READ of a built slice that was not held for a read entry must
  // have its row write land within registration_bound cycles of the edge that took it.
  int registration_bound = 20;
  int reset_seen = 0;
  int registered_since_reset = 0;
  int row_wait_worst = 0;
  int row_wait_count = 0;
  int row_take_cycle [$];
  bit row_take_held [$];
  int registered_cq [logic [31:0]];
  int registered_ack [logic [31:0]];
  bit registered_qp [int];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      registered_since_reset <= 0;
      reset_seen <= 1;
      row_take_cycle.delete();
      row_take_held.delete();
      registered_cq.delete();
      registered_ack.delete();
      registered_qp.delete();
      if (req_ready || cq_valid || ack_valid || retry_valid) begin
        check(1'b0, "reset: a valid or ready output high while the core reset is asserted");
      end
    end else if (reset_seen != 0) begin
      // Event pulses count once the reset has acted, as the counters do.
      count_accepted <= count_accepted + int'(dut.evt_accepted);
      count_duplicate <= count_duplicate + int'(dut.evt_duplicate);
      count_stray <= count_stray + int'(dut.evt_stray);
      count_stale <= count_stale + int'(dut.evt_stale);
      count_error <= count_error + int'(dut.evt_error);
      count_refused <= count_refused + int'(dut.evt_refused);
      if (registered_since_reset == 0 && (cq_valid || ack_valid || retry_valid)) begin
        check(1'b0, $sformatf("reset: cq %0d ack %0d retry %0d offered before any registration since the reset",
                              cq_valid, ack_valid, retry_valid));
      end
      if ($isunknown({req_ready, cq_valid, ack_valid, retry_valid, cq_status, cq_last})) begin
        check(1'b0, $sformatf("control output unknown after reset: req_ready %b cq_valid %b ack_valid %b retry_valid %b cq_status %b cq_last %b",
                              req_ready, cq_valid, ack_valid, retry_valid, cq_status, cq_last));
      end
      if (cq_valid && cq_ready) begin
        if (registered_cq.exists({cq_qpi, cq_psn}) && registered_cq[{cq_qpi, cq_psn}] > 0) begin
          registered_cq[{cq_qpi, cq_psn}]--;
        end else begin
          check(1'b0, $sformatf("completion of qpi %0d psn %0d, never registered since the reset", cq_qpi, cq_psn));
        end
      end
      if (ack_valid && ack_ready) begin
        if (registered_ack.exists({ack_qpi, ack_psn}) && registered_ack[{ack_qpi, ack_psn}] > 0) begin
          registered_ack[{ack_qpi, ack_psn}]--;
        end else begin
          check(1'b0, $sformatf("acknowledgment of qpi %0d psn %0d, never registered since the reset", ack_qpi, ack_psn));
        end
      end
      if (retry_valid && retry_ready && !registered_qp.exists(int'(retry_qpi))) begin
        check(1'b0, $sformatf("reissue on qpi %0d, with no READ registered since the reset", retry_qpi));
      end
      if (req_valid && req_ready) begin
        registered_since_reset <= registered_since_reset + 1;
        if (!req_op) begin
          logic [31:0] last;
          last = {req_qpi, 24'(req_psn + 24'(req_npkts) - 24'd1)};
          registered_cq[{req_qpi, req_psn}] = registered_cq.exists({req_qpi, req_psn}) ? registered_cq[{req_qpi, req_psn}] + 1 : 1;
          registered_ack[last] = registered_ack.exists(last) ? registered_ack[last] + 1 : 1;
          registered_qp[int'(req_qpi)] = 1'b1;
        end
        if (!req_op && 32'(req_qpi[7:6]) < SLICES) begin
          row_take_cycle.push_back(cycle);
          row_take_held.push_back(1'b0);
        end
      end
      if (dut.u_retire.held && row_take_held.size() > 0) begin
        row_take_held[0] = 1'b1;
      end
      if (dut.u_retire.append_now) begin
        if (row_take_cycle.size() == 0) begin
          check(1'b0, "row write of a READ that was never taken");
        end else begin
          int wait_cycles;
          wait_cycles = cycle - row_take_cycle.pop_front();
          if (!row_take_held.pop_front()) begin
            row_wait_count++;
            if (wait_cycles > row_wait_worst) begin
              row_wait_worst = wait_cycles;
            end
            if (wait_cycles > registration_bound) begin
              check(1'b0, $sformatf("registration: row written %0d cycles after the READ was taken", wait_cycles));
            end
          end
        end
      end
    end
  end

  // CHECK HELPERS
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // QPs of slices that are not built move to slice 0, apart from 0xC5, which stays unbuilt
  // below four slices and is never opened.
  function automatic int qp(input int number);
    if (number < 64 * SLICES || number == 8'hC5) begin
      return number;
    end
    return number % 64;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // DRIVERS
  task automatic send_req(input bit op, input int qpi, input int psn, input int npkts, input int pmtu,
                          input longint host, input longint remote, input int length, input bit last);
    qpi = qp(qpi);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = op;
    req_qpi = 8'(qpi);
    req_psn = 24'(psn);
    req_npkts = 7'(npkts);
    req_pmtu = 3'(pmtu);
    req_host_addr = host;
    req_remote_addr = remote;
    req_lkey = 32'h1100_0000 + 32'(qpi);
    req_rkey = 32'h2200_0000 + 32'(qpi);
    req_length = 32'(length);
    req_last = last;
    while (!req_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic open_qp(input int qpi, input int psn, input int pmtu);
    send_req(1'b1, qpi, psn, 0, pmtu, 0, 0, 0, 1'b0);
  endtask

  function automatic logic [1023:0] pattern(input int qpi, input int psn, input int beat);
    logic [1023:0] word;
    for (int w = 0; w < 32; w++) begin
      word[32 * w +: 32] = {8'(qpi), 16'(psn), 3'(beat), 5'(w)};
    end
    return word;
  endfunction

  int first_take_cycle [int];

  // One packet of the given bytes; beats follow back to back.
  task automatic send_packet(input int qpi, input int psn, input int opcode, input bit error, input int bytes);
    int beats;
    qpi = qp(qpi);
    beats = (bytes + 127) / 128;
    for (int b = 0; b < beats; b++) begin
      @(negedge core_clk);
      rsp_tvalid = 1'b1;
      rsp_tdata = pattern(qpi, psn, b);
      rsp_tlast = b == beats - 1;
      rsp_tkeep = '1;
      if (b == beats - 1 && bytes % 128 != 0) begin
        rsp_tkeep = (128'd1 << (bytes % 128)) - 1;
      end
      rsp_tuser = {error, 2'(opcode), 24'(psn), 8'(qpi)};
      while (!rsp_tready) begin
        @(negedge core_clk);
      end
      if (b == 0) begin
        first_take_cycle[psn] = cycle;
      end
    end
    @(negedge core_clk);
    rsp_tvalid = 1'b0;
  endtask

  function automatic int opcode_of(input int offset, input int npkts);
    if (npkts == 1) begin
      return 3;
    end
    if (offset == 0) begin
      return 0;
    end
    if (offset == npkts - 1) begin
      return 2;
    end
    return 1;
  endfunction

  // Checks the host-write beats of one accepted packet, aligned host buffer.
  task automatic expect_packet_lines(input int qpi, input int psn, input longint line_address, input int bytes);
    int beats;
    qpi = qp(qpi);
    beats = (bytes + 127) / 128;
    for (int b = 0; b < beats; b++) begin
      hw_beat_t beat;
      logic [127:0] keep;
      if (hw_seen.size() == 0) begin
        check(1'b0, $sformatf("missing host beat %0d of qpi %0d psn %0d", b, qpi, psn));
        return;
      end
      beat = hw_seen.pop_front();
      keep = '1;
      if (b == beats - 1 && bytes % 128 != 0) begin
        keep = (128'd1 << (bytes % 128)) - 1;
      end
      check(beat.line == 64'(line_address + 128 * b), $sformatf("line %h, expected %h (qpi %0d psn %0d beat %0d)",
            beat.line, line_address + 128 * b, qpi, psn, b));
      check(beat.lkey == 32'h1100_0000 + 32'(qpi), "lkey");
      check(beat.data == pattern(qpi, psn, b), $sformatf("data of qpi %0d psn %0d beat %0d", qpi, psn, b));
      check(beat.keep == keep, $sformatf("keep of qpi %0d psn %0d beat %0d", qpi, psn, b));
      check(beat.last == (b == beats - 1), "tlast");
      check(!(b == 0 && !beat.first) || beat.first, "first-beat bit");
    end
  endtask

  task automatic expect_cq(input int qpi, input int psn, input int length, input int status, input bit last);
    logic [63:0] seen;
    qpi = qp(qpi);
    if (cq_seen.size() == 0) begin
      check(1'b0, $sformatf("missing completion of qpi %0d psn %0d", qpi, psn));
      return;
    end
    seen = cq_seen.pop_front();
    void'(cq_cycle.pop_front());
    check(seen == {8'(qpi), 24'(psn), 29'(length), 2'(status), last},
          $sformatf("completion %h, expected qpi %0d psn %0d length %0d status %0d", seen, qpi, psn, length, status));
  endtask

  // The first completion of the QP, wherever it stands among those of other QPs.
  task automatic expect_cq_of_qp(input int qpi, input int psn, input int length, input int status, input bit last);
    int at;
    qpi = qp(qpi);
    at = -1;
    foreach (cq_seen[c]) begin
      if (at < 0 && cq_seen[c][63:56] == 8'(qpi)) begin
        at = c;
      end
    end
    if (at < 0) begin
      check(1'b0, $sformatf("missing completion of qpi %0d psn %0d", qpi, psn));
      return;
    end
    check(cq_seen[at] == {8'(qpi), 24'(psn), 29'(length), 2'(status), last},
          $sformatf("completion %h, expected qpi %0d psn %0d length %0d status %0d", cq_seen[at], qpi, psn, length, status));
    cq_seen.delete(at);
    cq_cycle.delete(at);
  endtask

  task automatic expect_ack(input int qpi, input int psn);
    logic [31:0] seen;
    qpi = qp(qpi);
    if (ack_seen.size() == 0) begin
      check(1'b0, $sformatf("missing acknowledgment of qpi %0d psn %0d", qpi, psn));
      return;
    end
    seen = ack_seen.pop_front();
    check(seen == {8'(qpi), 24'(psn)}, $sformatf("acknowledgment %h, expected qpi %0d psn %0d", seen, qpi, psn));
  endtask

  task automatic expect_retry(input int qpi, input int psn, input int npkts, input longint remote, input int length);
    logic [166:0] seen;
    qpi = qp(qpi);
    if (retry_seen.size() == 0) begin
      check(1'b0, $sformatf("missing reissue of qpi %0d psn %0d", qpi, psn));
      return;
    end
    seen = retry_seen.pop_front();
    void'(retry_cycle.pop_front());
    check(seen == {8'(qpi), 24'(psn), 7'(npkts), 64'(remote), 32'h2200_0000 + 32'(qpi), 32'(length)},
          $sformatf("reissue qpi %0d psn %0d npkts %0d remote %h length %0d, expected psn %0d npkts %0d remote %h length %0d",
                    seen[166:159], seen[158:135], seen[134:128], seen[127:64], seen[31:0], psn, npkts, remote, length));
  endtask

  task automatic expect_quiet(input string what);
    check(hw_seen.size() == 0, $sformatf("%s: %0d unexpected host beats", what, hw_seen.size()));
    check(cq_seen.size() == 0, $sformatf("%s: %0d unexpected completions", what, cq_seen.size()));
    check(ack_seen.size() == 0, $sformatf("%s: %0d unexpected acknowledgments", what, ack_seen.size()));
    check(retry_seen.size() == 0, $sformatf("%s: %0d unexpected reissues", what, retry_seen.size()));
    hw_seen.delete();
    cq_seen.delete();
    cq_cycle.delete();
    ack_seen.delete();
    retry_seen.delete();
    retry_cycle.delete();
  endtask


  // REGISTER RING
  task automatic ring_byte(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
  endtask

  logic [7:0] ring_received [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      ring_received.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    ring_received.delete();
    ring_byte({1'b0, write, 6'd0});
    ring_byte(address);
    for (int i = 0; i < 4; i++) begin
      ring_byte(data[8 * i +: 8]);
    end
    for (int wait_cycles = 0; wait_cycles < 200 && ring_received.size() < 6; wait_cycles++) begin
      @(posedge ring_clk);
    end
    check(ring_received.size() == 6, $sformatf("ring: %0d response bytes", ring_received.size()));
    value = '0;
    if (ring_received.size() == 6) begin
      check(ring_received[0] == {1'b1, write, 6'd0} && ring_received[1] == address, "ring: response header");
      for (int i = 0; i < 4; i++) begin
        value[8 * i +: 8] = ring_received[2 + i];
      end
    end
  endtask

  // SCENARIOS
  task automatic smoke();
    int latency;
    int accepted_before;
    accepted_before = count_accepted;
    open_qp(5, 100, 1);
    send_req(1'b0, 5, 100, 4, 0, 64'h1000, 64'h9000, 1024, 1'b1);
    idle(10);
    for (int k = 0; k < 4; k++) begin
      send_packet(5, 100 + k, opcode_of(k, 4), 1'b0, 256);
    end
    idle(60);
    check(hw_seen.size() == 8, $sformatf("smoke: %0d host beats, expected 8", hw_seen.size()));
    if (hw_seen.size() > 0) begin
      latency = hw_seen[0].cycle - first_take_cycle[100];
      $display("smoke: header to first host-write beat %0d cycles", latency);
      check(latency <= 11, "smoke: latency over 11 cycles");
    end
    for (int k = 0; k < 4; k++) begin
      expect_packet_lines(5, 100 + k, 64'h1000 + 256 * k, 256);
    end
    expect_cq(5, 100, 1024, 0, 1'b1);
    expect_ack(5, 103);
    expect_quiet("smoke");
    check(count_accepted == accepted_before + 4, $sformatf("smoke: %0d accepted", count_accepted - accepted_before));
  endtask

  // Packet 1 lost, packet 2 asks for it; a duplicate and a stray are dropped.
  task automatic gap_and_drops();
    int accepted_before;
    int stray_before;
    int duplicate_before;
    accepted_before = count_accepted;
    stray_before = count_stray;
    duplicate_before = count_duplicate;
    open_qp(70, 0, 2);
    send_req(1'b0, 70, 0, 4, 0, 64'h20000, 64'h50000, 2000, 1'b0);
    idle(10);
    send_packet(70, 0, 0, 1'b0, 512);
    send_packet(70, 2, 1, 1'b0, 512);
    send_packet(70, 0, 0, 1'b0, 512);
    send_packet(70, 40, 1, 1'b0, 512);
    idle(40);
    expect_packet_lines(70, 0, 64'h20000, 512);
    expect_packet_lines(70, 2, 64'h20400, 512);
    expect_retry(70, 1, 1, 64'h50200, 512);
    check(count_duplicate == duplicate_before + 1, "gap: duplicate not counted");
    check(count_stray == stray_before + 1, "gap: stray not counted");
    expect_quiet("gap, before the rest");
    send_packet(70, 1, 1, 1'b0, 512);
    send_packet(70, 3, 2, 1'b0, 2000 - 3 * 512);
    idle(60);
    expect_packet_lines(70, 1, 64'h20200, 512);
    expect_packet_lines(70, 3, 64'h20600, 2000 - 3 * 512);
    expect_cq(70, 0, 2000, 0, 1'b0);
    expect_ack(70, 3);
    expect_quiet("gap");
    check(count_accepted == accepted_before + 4, "gap: accepted count");
  endtask

  // A lost last packet is asked for again by the timer.
  task automatic timer_probe();
    open_qp(9, 5000, 1);
    send_req(1'b0, 9, 5000, 3, 0, 64'h30000, 64'h60000, 700, 1'b1);
    idle(10);
    send_packet(9, 5000, 0, 1'b0, 256);
    send_packet(9, 5001, 1, 1'b0, 256);
    idle(40);
    hw_seen.delete();
    idle(3200);
    expect_retry(9, 5002, 1, 64'h60200, 700 - 512);
    expect_quiet("timer, before the last packet");
    send_packet(9, 5002, 2, 1'b0, 700 - 512);
    idle(40);
    expect_packet_lines(9, 5002, 64'h30200, 700 - 512);
    expect_cq(9, 5000, 700, 0, 1'b1);
    expect_ack(9, 5002);
    expect_quiet("timer");
  endtask

  // No response at all: seven reissues by the timer, then the retry limit.
  task automatic retry_limit();
    open_qp(12, 77, 1);
    send_req(1'b0, 12, 77, 2, 0, 64'h40000, 64'h70000, 300, 1'b1);
    send_req(1'b0, 12, 79, 1, 0, 64'h41000, 64'h71000, 100, 1'b1);
    for (int r = 0; r < 8; r++) begin
      idle(3200);
    end
    for (int r = 0; r < 7; r++) begin
      expect_retry(12, 77, 2, 64'h70000, 300);
    end
    expect_cq(12, 77, 300, 1, 1'b1);
    expect_cq(12, 79, 100, 1, 1'b1);
    expect_quiet("retry limit");
    send_packet(12, 77, 0, 1'b0, 256);
    idle(40);
    expect_quiet("retry limit, late response");
    send_req(1'b0, 12, 90, 1, 0, 64'h42000, 64'h72000, 100, 1'b1);
    idle(40);
    expect_cq(12, 90, 100, 3, 1'b1);
    expect_quiet("retry limit, closed QP");
  endtask

  // OPEN with a read half received flushes it after its payload.
  task automatic open_flush();
    open_qp(20, 300, 1);
    send_req(1'b0, 20, 300, 3, 0, 64'h50000, 64'h80000, 600, 1'b0);
    send_req(1'b0, 20, 303, 1, 0, 64'h51000, 64'h81000, 50, 1'b1);
    idle(10);
    hw_tready = 1'b0;
    send_packet(20, 300, 0, 1'b0, 256);
    open_qp(20, 1000, 1);
    idle(300);
    check(cq_seen.size() == 0, "open flush: completion while its accepted payload waits");
    hw_tready = 1'b1;
    idle(60);
    check(hw_seen.size() == 2 && cq_cycle.size() == 2 && cq_cycle[0] > hw_seen[1].cycle,
          "open flush: completion before the payload left");
    expect_packet_lines(20, 300, 64'h50000, 256);
    expect_cq(20, 300, 600, 2, 1'b0);
    expect_cq(20, 303, 50, 2, 1'b1);
    expect_quiet("open flush");
    send_packet(20, 301, 1, 1'b0, 256);
    idle(30);
    expect_quiet("open flush, old response");
    send_req(1'b0, 20, 1000, 1, 0, 64'h52000, 64'h82000, 60, 1'b1);
    idle(10);
    send_packet(20, 1000, 3, 1'b0, 60);
    idle(40);
    expect_packet_lines(20, 1000, 64'h52000, 60);
    expect_cq(20, 1000, 60, 0, 1'b1);
    expect_ack(20, 1000);
    expect_quiet("open flush, new read");
    open_qp(20, 500, 1);
    send_req(1'b0, 20, 500, 2, 0, 64'h53000, 64'h83000, 400, 1'b1);
    idle(10);
    send_packet(20, 501, 2, 1'b0, 400 - 256);
    idle(40);
    expect_packet_lines(20, 501, 64'h53100, 400 - 256);
    expect_retry(20, 500, 1, 64'h83000, 256);
    send_packet(20, 500, 0, 1'b0, 256);
    idle(40);
    expect_packet_lines(20, 500, 64'h53000, 256);
    expect_cq(20, 500, 400, 0, 1'b1);
    expect_ack(20, 501);
    expect_quiet("reopen below the old expected PSN");
  endtask

  // A READ on a QP never opened, or on a slice not built, is refused.
  task automatic refused();
    int refused_before;
    refused_before = count_refused;
    send_req(1'b0, 33, 10, 2, 0, 64'h60000, 64'h90000, 200, 1'b1);
    idle(40);
    expect_cq(33, 10, 200, 3, 1'b1);
    send_packet(33, 10, 0, 1'b0, 128);
    send_req(1'b0, 8'hC5, 10, 1, 0, 64'h61000, 64'h91000, 20, 1'b0);
    idle(40);
    expect_cq(8'hC5, 10, 20, SLICES == 4 ? 3 : 3, 1'b0);
    send_packet(8'hC5, 10, 3, 1'b0, 20);
    idle(40);
    check(count_refused == refused_before + 2, $sformatf("refused: %0d counted", count_refused - refused_before));
    expect_quiet("refused");
  endtask

  // At a limit of 0 a gap request closes its QP like a timer request. A READ refused on the
  // closed QP finishes behind the closed QP's reads, which wait until their accepted
  // payload has left.
  task automatic refused_behind_drain();
    logic [31:0] value;
    ring_access(1'b1, 8'h01, 32'd0, value);
    check(value == 32'd0, "ring: CONTROL write");
    open_qp(40, 600, 1);
    send_req(1'b0, 40, 600, 2, 0, 64'h70000, 64'hD0000, 400, 1'b1);
    send_req(1'b0, 40, 602, 1, 0, 64'h71000, 64'hD1000, 90, 1'b1);
    idle(10);
    hw_tready = 1'b0;
    send_packet(40, 601, 2, 1'b0, 400 - 256);
    idle(30);
    send_req(1'b0, 40, 603, 1, 0, 64'h72000, 64'hD2000, 70, 1'b1);
    idle(300);
    check(cq_seen.size() == 0, "refused behind drain: a completion while the closed QP's payload waits");
    hw_tready = 1'b1;
    idle(60);
    check(hw_seen.size() == 2 && cq_cycle.size() == 3 && cq_cycle[0] > hw_seen[1].cycle,
          "refused behind drain: completion before the payload left");
    expect_packet_lines(40, 601, 64'h70100, 400 - 256);
    expect_cq(40, 600, 400, 1, 1'b1);
    expect_cq(40, 602, 90, 1, 1'b1);
    expect_cq(40, 603, 70, 3, 1'b1);
    expect_quiet("refused behind drain");
    ring_access(1'b1, 8'h01, 32'd7, value);
    check(value == 32'd7, "ring: CONTROL restored");
  endtask

  // Reads that complete behind an incomplete one retire together once it completes, and
  // are flushed with it if an OPEN comes first.
  task automatic walk_over_ready();
    open_qp(60, 2000, 1);
    for (int r = 0; r < 4; r++) begin
      send_req(1'b0, 60, 2000 + r, 1, 0, 64'h80000 + 64'h1000 * r, 64'hE0000, 100 + r, r == 3);
    end
    idle(10);
    for (int r = 3; r >= 1; r--) begin
      send_packet(60, 2000 + r, 3, 1'b0, 100 + r);
    end
    idle(80);
    check(cq_seen.size() == 0 && ack_seen.size() == 0, "walk: a read finished ahead of the oldest");
    send_packet(60, 2000, 3, 1'b0, 100);
    idle(80);
    for (int r = 3; r >= 0; r--) begin
      expect_packet_lines(60, 2000 + r, 64'h80000 + 64'h1000 * r, 100 + r);
    end
    for (int r = 0; r < 4; r++) begin
      expect_cq(60, 2000 + r, 100 + r, 0, r == 3);
      expect_ack(60, 2000 + r);
    end
    expect_quiet("walk over ready reads");
    for (int r = 0; r < 4; r++) begin
      send_req(1'b0, 60, 2100 + r, 1, 0, 64'h84000 + 64'h1000 * r, 64'hE0000, 50 + r, 1'b1);
    end
    idle(10);
    for (int r = 3; r >= 1; r--) begin
      send_packet(60, 2100 + r, 3, 1'b0, 50 + r);
    end
    idle(80);
    check(cq_seen.size() == 0, "walk: a read finished ahead of the oldest before the OPEN");
    open_qp(60, 3000, 1);
    idle(80);
    for (int r = 3; r >= 1; r--) begin
      expect_packet_lines(60, 2100 + r, 64'h84000 + 64'h1000 * r, 50 + r);
    end
    for (int r = 0; r < 4; r++) begin
      expect_cq(60, 2100 + r, 50 + r, 2, 1'b1);
    end
    expect_quiet("flush of reads complete behind an incomplete one");
  endtask

  // The timer asks again for the oldest read after the QP's ring of read entries has
  // wrapped.
  task automatic probe_after_wrap();
    open_qp(75, 4000, 1);
    for (int r = 0; r < 17; r++) begin
      send_req(1'b0, 75, 4000 + r, 1, 0, 64'hA0000 + 64'h100 * r, 64'hF0000, 64, 1'b1);
      idle(10);
      send_packet(75, 4000 + r, 3, 1'b0, 64);
    end
    idle(60);
    for (int r = 0; r < 17; r++) begin
      expect_cq(75, 4000 + r, 64, 0, 1'b1);
      expect_ack(75, 4000 + r);
    end
    hw_seen.delete();
    expect_quiet("probe after wrap, first reads");
    send_req(1'b0, 75, 4017, 3, 0, 64'hA8000, 64'hF8000, 700, 1'b1);
    idle(10);
    send_packet(75, 4017, 0, 1'b0, 256);
    send_packet(75, 4018, 1, 1'b0, 256);
    idle(40);
    hw_seen.delete();
    idle(3200);
    expect_retry(75, 4019, 1, 64'hF8200, 700 - 512);
    expect_quiet("probe after wrap, before the last packet");
    send_packet(75, 4019, 2, 1'b0, 700 - 512);
    idle(40);
    expect_packet_lines(75, 4019, 64'hA8200, 700 - 512);
    expect_cq(75, 4017, 700, 0, 1'b1);
    expect_ack(75, 4019);
    expect_quiet("probe after wrap");
  endtask

  // Back-to-back READs of one QP are taken one every four cycles, and keep their order
  // while earlier reads of the QP retire between their registrations.
  task automatic registrations_with_retirements();
    int first;
    open_qp(90, 5000, 1);
    first = req_take_cycle.size();
    for (int r = 0; r < 12; r++) begin
      send_req(1'b0, 90, 5000 + r, 1, 0, 64'hC0000 + 64'h100 * r, 64'hF4000, 40 + r, 1'b1);
    end
    // The first READ may be taken while the OPEN still owns the sequencer.
    for (int r = first + 2; r < req_take_cycle.size(); r++) begin
      check(req_take_cycle[r] - req_take_cycle[r - 1] == 4,
            $sformatf("registration: READs taken %0d cycles apart", req_take_cycle[r] - req_take_cycle[r - 1]));
    end
    $display("registration: %0d READs of one QP taken %0d cycles apart on average", 11,
             (req_take_cycle[req_take_cycle.size() - 1] - req_take_cycle[first + 1]) / 10);
    for (int r = 0; r < 12; r++) begin
      send_packet(90, 5000 + r, 3, 1'b0, 40 + r);
    end
    idle(80);
    for (int r = 0; r < 12; r++) begin
      expect_packet_lines(90, 5000 + r, 64'hC0000 + 64'h100 * r, 40 + r);
      expect_cq(90, 5000 + r, 40 + r, 0, 1'b1);
      expect_ack(90, 5000 + r);
    end
    expect_quiet("registration rate");
    first = req_take_cycle.size();
    fork
      for (int r = 0; r < 40; r++) begin
        send_req(1'b0, 90, 5100 + r, 1, 0, 64'hD0000 + 64'h100 * r, 64'hF6000, 60 + r, r % 5 == 4);
      end
      for (int r = 0; r < 40; r++) begin
        while (req_take_cycle.size() <= first + r || cycle < req_take_cycle[first + r] + 12) begin
          @(negedge core_clk);
        end
        send_packet(90, 5100 + r, 3, 1'b0, 60 + r);
      end
    join
    idle(100);
    for (int r = 0; r < 40; r++) begin
      expect_packet_lines(90, 5100 + r, 64'hD0000 + 64'h100 * r, 60 + r);
      expect_cq(90, 5100 + r, 60 + r, 0, r % 5 == 4);
      expect_ack(90, 5100 + r);
    end
    expect_quiet("registrations with retirements between them");
  endtask

  // The packet that a timer request asked for clears its QP's retry count, so with a limit
  // of one the timer asks again for the next read instead of closing the QP.
  task automatic count_cleared_by_accept();
    logic [31:0] value;
    ring_access(1'b1, 8'h01, 32'd1, value);
    check(value == 32'd1, "ring: CONTROL write");
    open_qp(110, 7000, 1);
    send_req(1'b0, 110, 7000, 2, 0, 64'hB0000, 64'hF9000, 400, 1'b1);
    send_req(1'b0, 110, 7002, 1, 0, 64'hB1000, 64'hFA000, 200, 1'b1);
    idle(10);
    send_packet(110, 7000, 0, 1'b0, 256);
    idle(40);
    expect_packet_lines(110, 7000, 64'hB0000, 256);
    idle(3200);
    expect_retry(110, 7001, 1, 64'hF9100, 400 - 256);
    expect_quiet("retry count cleared, first timer request");
    check(dut.u_retire.retry_count[qp(110)] == 3'd1, "retry count cleared: timer request not counted");

    send_packet(110, 7001, 2, 1'b0, 400 - 256);
    idle(40);
    expect_packet_lines(110, 7001, 64'hB0100, 400 - 256);
    expect_cq(110, 7000, 400, 0, 1'b1);
    expect_ack(110, 7001);
    expect_quiet("retry count cleared, first read");

    // The next read gets no response; its timer request finds the count cleared.
    idle(3200);
    expect_retry(110, 7002, 1, 64'hFA000, 200);
    expect_quiet("retry count cleared, second timer request");
    send_packet(110, 7002, 3, 1'b0, 200);
    idle(40);
    expect_packet_lines(110, 7002, 64'hB1000, 200);
    expect_cq(110, 7002, 200, 0, 1'b1);
    expect_ack(110, 7002);
    expect_quiet("retry count cleared by an accepted packet");
    ring_access(1'b1, 8'h01, 32'd7, value);
    check(value == 32'd7, "ring: CONTROL restored");
  endtask

  // A gap request is sent whatever its QP's count. With a limit of one and retry_ held,
  // a gap request of read A waits at the head, then A's timer request and a gap request
  // of read B queue behind it. The timer request takes the count to the limit, and B's
  // gap request, checked right after it, must still be sent.
  int gap_checks_at_limit = 0;

  always @(posedge core_clk) begin
    gap_checks_at_limit <= gap_checks_at_limit + int'(dut.u_retire.check_start && !dut.u_retire.retry_probe[0] &&
                                                      dut.u_retire.cfg_retry_limit != '0 &&
                                                      dut.u_retire.head_count >= dut.u_retire.cfg_retry_limit);
  end

  task automatic gap_at_the_limit();
    logic [31:0] value;
    int waited;
    int at_limit_before;
    ring_access(1'b1, 8'h01, 32'd1, value);
    check(value == 32'd1, "ring: CONTROL write");
    at_limit_before = gap_checks_at_limit;
    open_qp(111, 7100, 1);
    send_req(1'b0, 111, 7100, 3, 0, 64'hB2000, 64'hFB000, 700, 1'b1);
    send_req(1'b0, 111, 7103, 2, 0, 64'hB3000, 64'hFC000, 300, 1'b1);
    idle(10);
    retry_ready = 1'b0;
    send_packet(111, 7102, 2, 1'b0, 700 - 512);
    idle(40);
    check(retry_valid && dut.u_retire.retry_fill == 2'd1, "gap at the limit: A's gap request not offered");

    waited = 0;
    while (dut.u_retire.retry_fill != 2'd2 && waited < 4000) begin
      idle(1);
      waited++;
    end
    check(dut.u_retire.retry_fill == 2'd2, "gap at the limit: no timer request behind the held one");
    idle(20);
    send_packet(111, 7104, 2, 1'b0, 300 - 256);
    idle(40);
    check(dut.u_retire.retry_fill == 2'd3, "gap at the limit: B's gap request not queued");
    retry_ready = 1'b1;
    idle(40);
    check(gap_checks_at_limit > at_limit_before, "gap at the limit: no gap request checked at the limit");
    expect_packet_lines(111, 7102, 64'hB2200, 700 - 512);
    expect_packet_lines(111, 7104, 64'hB3100, 300 - 256);
    expect_retry(111, 7100, 2, 64'hFB000, 512);
    expect_retry(111, 7100, 3, 64'hFB000, 700);
    expect_retry(111, 7103, 1, 64'hFC000, 256);
    expect_quiet("gap at the limit, requests");

    send_packet(111, 7100, 0, 1'b0, 256);
    send_packet(111, 7101, 1, 1'b0, 256);
    send_packet(111, 7103, 0, 1'b0, 256);
    idle(40);
    expect_packet_lines(111, 7100, 64'hB2000, 256);
    expect_packet_lines(111, 7101, 64'hB2100, 256);
    expect_packet_lines(111, 7103, 64'hB3000, 256);
    expect_cq(111, 7100, 700, 0, 1'b1);
    expect_ack(111, 7102);
    expect_cq(111, 7103, 300, 0, 1'b1);
    expect_ack(111, 7104);
    expect_quiet("gap at the limit");
    ring_access(1'b1, 8'h01, 32'd7, value);
    check(value == 32'd7, "ring: CONTROL restored");
  endtask

  // Two-beat packets back to back at one beat a cycle on eight reads of one QP.
  task automatic throughput();
    int window_start;
    int window_beats;
    int packets;
    open_qp(130, 0, 1);
    for (int r = 0; r < 8; r++) begin
      send_req(1'b0, 130, 64 * r, 64, 0, 64'h100000 + 64'h4000 * r, 64'hA0000, 64 * 256, 1'b0);
    end
    idle(10);
    hw_seen.delete();
    packets = 0;
    fork
      begin
        for (int p = 0; p < 512; p++) begin
          send_packet_fast(130, p, opcode_of(p % 64, 64));
        end
        @(negedge core_clk);
        rsp_tvalid = 1'b0;
      end
    join
    idle(100);
    check(hw_seen.size() == 1024, $sformatf("throughput: %0d host beats", hw_seen.size()));
    if (hw_seen.size() == 1024) begin
      window_start = hw_seen[12].cycle;
      window_beats = 0;
      foreach (hw_seen[i]) begin
        if (hw_seen[i].cycle >= window_start && hw_seen[i].cycle < window_start + 1000) begin
          window_beats++;
        end
      end
      $display("throughput: %0d host beats in 1000 cycles", window_beats);
      check(window_beats == 1000, "throughput below one beat a cycle");
    end
    hw_seen.delete();
    for (int r = 0; r < 8; r++) begin
      expect_cq(130, 64 * r, 64 * 256, 0, 1'b0);
      expect_ack(130, 64 * r + 63);
    end
    expect_quiet("throughput");
  endtask

  // Beats without returning valid low between packets.
  task automatic send_packet_fast(input int qpi, input int psn, input int opcode);
    qpi = qp(qpi);
    for (int b = 0; b < 2; b++) begin
      @(negedge core_clk);
      rsp_tvalid = 1'b1;
      rsp_tdata = pattern(qpi, psn, b);
      rsp_tlast = b == 1;
      rsp_tkeep = '1;
      rsp_tuser = {1'b0, 2'(opcode), 24'(psn), 8'(qpi)};
      while (!rsp_tready) begin
        @(negedge core_clk);
      end
    end
  endtask


  // Several QPs on every built slice, responses interleaved with duplicates, misaligned
  // buffers and back-pressure on every output, against a byte image of host memory.
  task automatic random_traffic(input int seed);
    int qps [$];
    int qp_pmtu [int];
    int qp_next_psn [int];
    int reads [$];
    int read_qpi [int];
    int read_psn [int];
    int read_npkts [int];
    int pending [int][$];
    int sent [int][$];
    int read_count;
    int remaining;
    logic [31:0] value;
    int accepted_before;
    void'($urandom(seed));
    accepted_before = count_accepted;
    ring_access(1'b1, 8'h02, 32'h0000_ffff, value);
    check(value == 32'h0000_ffff, "ring: TIMER_TICK write");
    for (int s = 0; s < SLICES; s++) begin
      qps.push_back(64 * s + 7);
      qps.push_back(64 * s + 8 + s);
    end
    foreach (qps[i]) begin
      qp_pmtu[qps[i]] = 1 + $urandom_range(0, 2);
      qp_next_psn[qps[i]] = $urandom_range(0, 24'hffffff);
      open_qp(qps[i], qp_next_psn[qps[i]], qp_pmtu[qps[i]]);
    end
    read_count = 0;
    for (int round = 0; round < 6; round++) begin
      foreach (qps[i]) begin
        int q;
        int npkts;
        int pmtu_bytes;
        int length;
        longint host;
        q = qps[i];
        npkts = $urandom_range(1, 6);
        pmtu_bytes = 128 << qp_pmtu[q];
        length = (npkts - 1) * pmtu_bytes + $urandom_range(1, pmtu_bytes);
        host = 64'h1_0000_0000 + 64'(read_count) * 64'h10000 + 64'($urandom_range(0, 127));
        read_qpi[read_count] = q;
        read_psn[read_count] = qp_next_psn[q];
        read_npkts[read_count] = npkts;
        read_host[read_count] = host;
        read_length[read_count] = length;
        reads_of_cq[{8'(q), 24'(qp_next_psn[q])}] = read_count;
        send_req(1'b0, q, qp_next_psn[q], npkts, 0, host, 64'h7700_0000, length, round == 5);
        for (int k = 0; k < npkts; k++) begin
          pending[q].push_back(read_count * 64 + k);
        end
        qp_next_psn[q] = (qp_next_psn[q] + npkts) % (1 << 24);
        read_count++;
      end
    end
    memory_mode = 1'b1;
    fork
      begin
        int stall_start;
        stall_start = cycle + 600;
        while (memory_mode) begin
          @(negedge core_clk);
          hw_tready = (cycle >= stall_start && cycle < stall_start + 1000) ? 1'b0 : $urandom_range(0, 9) < 8;
          cq_ready = $urandom_range(0, 9) < 7;
          ack_ready = $urandom_range(0, 9) < 7;
        end
        hw_tready = 1'b1;
        cq_ready = 1'b1;
        ack_ready = 1'b1;
      end
      begin
        remaining = 0;
        foreach (pending[q]) begin
          remaining += pending[q].size();
        end
        while (remaining > 0) begin
          int q;
          int item;
          int read;
          int k;
          int bytes;
          q = qps[$urandom_range(0, qps.size() - 1)];
          if (sent.exists(q) && sent[q].size() > 0 && $urandom_range(0, 9) == 0) begin
            item = sent[q][$urandom_range(0, sent[q].size() - 1)];
          end else if (pending[q].size() > 0) begin
            item = pending[q].pop_front();
            sent[q].push_back(item);
            remaining--;
          end else begin
            continue;
          end
          read = item / 64;
          k = item % 64;
          bytes = k == read_npkts[read] - 1 ? read_length[read] - k * (128 << qp_pmtu[q]) : 128 << qp_pmtu[q];
          send_packet(q, (read_psn[read] + k) % (1 << 24), opcode_of(k, read_npkts[read]), 1'b0, bytes);
          if ($urandom_range(0, 3) == 0) begin
            idle($urandom_range(1, 6));
          end
        end
        idle(3000);
        memory_mode = 1'b0;
      end
    join
    for (int read = 0; read < read_count; read++) begin
      int q;
      int pmtu_bytes;
      int missing;
      q = read_qpi[read];
      pmtu_bytes = 128 << qp_pmtu[q];
      missing = 0;
      for (int i = 0; i < read_length[read]; i++) begin
        int k;
        int beat;
        int byte_in_beat;
        longint address;
        logic [1023:0] word;
        k = i / pmtu_bytes;
        beat = (i % pmtu_bytes) / 128;
        byte_in_beat = i % 128;
        address = read_host[read] + i;
        word = pattern(q, (read_psn[read] + k) % (1 << 24), beat);
        if (!host_memory.exists(address)) begin
          missing++;
        end else begin
          check(host_memory[address] == word[8 * byte_in_beat +: 8], $sformatf("read %0d byte %0d", read, i));
        end
      end
      check(missing == 0, $sformatf("read %0d: %0d bytes never written", read, missing));
    end
    foreach (qps[i]) begin
      for (int read = 0; read < read_count; read++) begin
        if (read_qpi[read] == qps[i]) begin
          int at;
          at = -1;
          foreach (cq_seen[c]) begin
            if (at < 0 && cq_seen[c][63:56] == 8'(qps[i])) begin
              at = c;
            end
          end
          if (at < 0) begin
            check(1'b0, $sformatf("random: no completion for read %0d", read));
          end else begin
            check(cq_seen[at] == {8'(qps[i]), 24'(read_psn[read]), 29'(read_length[read]), 2'd0, read >= read_count - qps.size()},
                  $sformatf("random: completion %h for read %0d out of order or wrong", cq_seen[at], read));
            cq_seen.delete(at);
            cq_cycle.delete(at);
          end
          at = -1;
          foreach (ack_seen[a]) begin
            if (at < 0 && ack_seen[a][31:24] == 8'(qps[i])) begin
              at = a;
            end
          end
          if (at < 0) begin
            check(1'b0, $sformatf("random: no acknowledgment for read %0d", read));
          end else begin
            check(ack_seen[at] == {8'(qps[i]), 24'((read_psn[read] + read_npkts[read] - 1) % (1 << 24))},
                  $sformatf("random: acknowledgment for read %0d", read));
            ack_seen.delete(at);
          end
        end
      end
    end
    ring_access(1'b0, 8'h10, 32'd0, value);
    check(value == 32'(count_accepted), $sformatf("ring: ACCEPTED %0d, pulses %0d", value, count_accepted));
    $display("random seed %0d: %0d reads, %0d accepted, %0d duplicates", seed, read_count,
             count_accepted - accepted_before, count_duplicate);
    host_memory.delete();
    reads_of_cq.delete();
    expect_quiet("random");
  endtask

  // A header on either slot phase reaches the host-write port within 11 cycles.
  task automatic latency_phases();
    int latency [2];
    open_qp(150, 0, 1);
    for (int phase = 0; phase < 2; phase++) begin
      send_req(1'b0, 150, 10 * phase, 1, 0, 64'h90000 + 64'h1000 * phase, 64'hB0000, 200, 1'b1);
      idle(20);
      hw_seen.delete();
      @(negedge core_clk);
      while (dut.u_ingress.odd != 1'(phase)) begin
        @(negedge core_clk);
      end
      send_packet(150, 10 * phase, 3, 1'b0, 200);
      idle(40);
      latency[phase] = hw_seen.size() > 0 ? hw_seen[0].cycle - first_take_cycle[10 * phase] : 99;
      expect_packet_lines(150, 10 * phase, 64'h90000 + 64'h1000 * phase, 200);
      expect_cq(150, 10 * phase, 200, 0, 1'b1);
      expect_ack(150, 10 * phase);
      expect_quiet("latency");
    end
    $display("latency: %0d and %0d cycles on the two slot phases", latency[0], latency[1]);
    check(latency[0] != latency[1], "latency: both trials on one slot phase");
    check(latency[0] <= 11 && latency[1] <= 11, "latency over 11 cycles");
  endtask

  // READs of one QP stream in while two others see a gap in every read, so the walks
  // that retire the finished reads compete with registration for the sequencer while
  // every gap request passes the reissue check.
  task automatic registration_under_load();
    int gap_qps [2];
    int gap_reads [$];
    int gap_ready [$];
    int registered;
    int next_read;
    int reissues;
    int done_count;
    gap_qps = '{1, 3};
    open_qp(4, 9000, 1);
    for (int g = 0; g < 2; g++) begin
      open_qp(gap_qps[g], 1000 * gap_qps[g], 1);
    end
    registered = 0;
    fork
      begin
        for (int r = 0; r < 48; r++) begin
          send_req(1'b0, 4, 9000 + r, 1, 0, 64'h380000 + 64'h100 * r, 64'hEE000, 64, 1'b1);
          send_req(1'b0, gap_qps[r % 2], 1000 * gap_qps[r % 2] + 2 * (r / 2), 2, 0,
                   64'h3A0000 + 64'h10000 * (r % 2) + 64'h200 * (r / 2), 64'hEF000, 512, 1'b1);
          gap_reads.push_back(r);
          gap_ready.push_back(cycle + registration_bound);
        end
      end
      begin
        while (registered < 48) begin
          while (gap_reads.size() == 0 || cycle < gap_ready[0]) begin
            @(negedge core_clk);
          end
          next_read = gap_reads.pop_front();
          void'(gap_ready.pop_front());
          send_packet(gap_qps[next_read % 2], 1000 * gap_qps[next_read % 2] + 2 * (next_read / 2) + 1, 2, 1'b0, 256);
          send_packet(4, 9000 + next_read, 3, 1'b0, 64);
          send_packet(gap_qps[next_read % 2], 1000 * gap_qps[next_read % 2] + 2 * (next_read / 2), 0, 1'b0, 256);
          registered++;
        end
      end
    join
    idle(400);
    done_count = 0;
    foreach (cq_seen[c]) begin
      done_count += int'(cq_seen[c][2:1] == 2'd0);
    end
    reissues = retry_seen.size();
    check(cq_seen.size() == 96 && done_count == 96, $sformatf("under load: %0d completions, %0d done", cq_seen.size(), done_count));
    check(reissues == 48, $sformatf("under load: %0d reissues, one per gap expected", reissues));
    check(ack_seen.size() == 96, $sformatf("under load: %0d acknowledgments", ack_seen.size()));
    hw_seen.delete();
    cq_seen.delete();
    cq_cycle.delete();
    ack_seen.delete();
    retry_seen.delete();
    retry_cycle.delete();
    expect_quiet("under load");
  endtask

  // Seventeen READs of one QP back to back: the last is taken and held until the first
  // retires, and none is appended to a full ring.
  task automatic seventeenth_read();
    int taken_before;
    open_qp(10, 4000, 1);
    for (int r = 0; r < 17; r++) begin
      send_req(1'b0, 10, 4000 + r, 1, 0, 64'h3E0000 + 64'h100 * r, 64'hF2000, 64, 1'b1);
    end
    idle(100);
    taken_before = req_take_cycle.size();
    check(dut.u_retire.held, "seventeenth READ: not held with 16 reads outstanding");
    fork
      send_req(1'b0, 10, 4100, 1, 0, 64'h3F0000, 64'hF2000, 64, 1'b1);
      begin
        idle(50);
        check(dut.u_retire.held && req_take_cycle.size() == taken_before, "seventeenth READ: a READ taken behind the held one");
        for (int r = 0; r < 17; r++) begin
          send_packet(10, 4000 + r, 3, 1'b0, 64);
          if (r == 0) begin
            idle(registration_bound + 20);
          end
        end
      end
    join
    idle(registration_bound);
    send_packet(10, 4100, 3, 1'b0, 64);
    idle(200);
    for (int r = 0; r < 17; r++) begin
      expect_packet_lines(10, 4000 + r, 64'h3E0000 + 64'h100 * r, 64);
    end
    expect_packet_lines(10, 4100, 64'h3F0000, 64);
    for (int r = 0; r < 17; r++) begin
      expect_cq(10, 4000 + r, 64, 0, 1'b1);
      expect_ack(10, 4000 + r);
    end
    expect_cq(10, 4100, 64, 0, 1'b1);
    expect_ack(10, 4100);
    expect_quiet("seventeenth READ");
  endtask

  // Reissue requests whose QP an OPEN flushes: one waiting in the queue behind a held
  // request is dropped unchecked, and one whose check meets the OPEN in the input
  // register is dropped after the check. No request may be offered for a read that
  // the OPEN flushed, but for one checked in the two cycles before the OPEN is seen.
  // The check rarely meets an OPEN that is taken at once, so the last case holds the
  // OPEN behind two flushes whose packets wait on hw_.
  int cancel_count = 0;
  int drop_count = 0;

  always @(posedge core_clk) begin
    cancel_count <= cancel_count + int'(dut.u_retire.check_busy && dut.u_retire.open_waits && !dut.u_retire.head_dead && !dut.u_retire.retry_match[0]);
    drop_count <= drop_count + int'(dut.u_retire.check_busy && (dut.u_retire.head_dead || dut.u_retire.retry_match[0]));
  end

  task automatic reissues_across_open();
    int open_taken;
    int cancels_before;
    int cancels_waiting;
    // Dropped unchecked in the queue
    open_qp(61, 100, 1);
    open_qp(62, 200, 1);
    send_req(1'b0, 61, 100, 2, 0, 64'h3D0000, 64'hF3000, 400, 1'b1);
    send_req(1'b0, 62, 200, 2, 0, 64'h3D1000, 64'hF4000, 400, 1'b1);
    idle(registration_bound);
    retry_ready = 1'b0;
    send_packet(61, 101, 2, 1'b0, 400 - 256);
    idle(30);
    send_packet(62, 201, 2, 1'b0, 400 - 256);
    idle(30);
    open_qp(62, 300, 1);
    idle(30);
    retry_ready = 1'b1;
    idle(60);
    expect_retry(61, 100, 1, 64'hF3000, 256);
    check(drop_count > 0, "reissues across OPEN: no request was dropped unchecked");
    send_packet(61, 100, 0, 1'b0, 256);
    idle(60);
    hw_seen.delete();
    // The flushed read finishes first, since the other waits for its reissued packet.
    expect_cq(62, 200, 400, 2, 1'b1);
    expect_cq(61, 100, 400, 0, 1'b1);
    expect_ack(61, 101);
    expect_quiet("reissue dropped in the queue");
    // Dropped after its check, at every distance between the gap and the OPEN
    cancels_before = cancel_count;
    for (int d = 0; d < 16; d++) begin
      send_req(1'b0, 62, 1000 * d + 1000, 2, 0, 64'h3D2000, 64'hF5000, 400, 1'b1);
      idle(registration_bound);
      fork
        send_packet(62, 1000 * d + 1001, 2, 1'b0, 400 - 256);
        begin
          idle(d);
          send_req(1'b1, 62, 1000 * d + 2000, 0, 1, 0, 0, 0, 1'b0);
          open_taken = req_take_cycle[req_take_cycle.size() - 1];
        end
      join
      idle(60);
      foreach (retry_seen[i]) begin
        check(retry_seen[i][158:135] == 24'(1000 * d + 1000), "reissues across OPEN: wrong request");
      end
      if (retry_seen.size() > 0) begin
        check(retry_cycle[0] <= open_taken + 2, $sformatf("reissues across OPEN: offered %0d cycles after the OPEN was taken",
                                                          retry_cycle[0] - open_taken));
      end
      hw_seen.delete();
      retry_seen.delete();
      retry_cycle.delete();
      expect_cq(62, 1000 * d + 1000, 400, 2, 1'b1);
      expect_quiet("reissue across OPEN");
    end
    // Checked while the OPEN waits behind two draining flushes
    cancels_waiting = cancel_count;
    open_qp(63, 100, 1);
    open_qp(2, 200, 1);
    open_qp(61, 300, 1);
    open_qp(62, 400, 1);
    send_req(1'b0, 63, 100, 2, 0, 64'h3D3000, 64'hF6000, 400, 1'b1);
    send_req(1'b0, 2, 200, 2, 0, 64'h3D4000, 64'hF7000, 400, 1'b1);
    send_req(1'b0, 61, 300, 2, 0, 64'h3D5000, 64'hF8000, 400, 1'b1);
    send_req(1'b0, 62, 400, 2, 0, 64'h3D6000, 64'hF9000, 400, 1'b1);
    send_req(1'b0, 62, 402, 2, 0, 64'h3D7000, 64'hFA000, 400, 1'b1);
    idle(registration_bound);
    hw_tready = 1'b0;
    retry_ready = 1'b0;
    send_packet(63, 100, 0, 1'b0, 256);
    send_packet(2, 200, 0, 1'b0, 256);
    idle(10);
    open_qp(63, 1100, 1);
    open_qp(2, 1200, 1);
    send_packet(61, 301, 2, 1'b0, 400 - 256);
    send_packet(62, 401, 2, 1'b0, 400 - 256);
    idle(30);
    open_qp(62, 1400, 1);
    send_packet(62, 403, 2, 1'b0, 400 - 256);
    idle(30);
    check(dut.u_retire.in_valid && dut.u_retire.in_op && dut.u_retire.in_qpi == 8'(qp(62)) && &dut.u_retire.record_busy,
          "reissues across OPEN: the OPEN does not wait behind two draining flushes");
    check(retry_valid && retry_qpi == 8'(qp(61)) && dut.u_retire.retry_fill == 2'd3,
          "reissues across OPEN: the two requests do not wait behind a held one");
    retry_ready = 1'b1;
    idle(30);
    check(cancel_count == cancels_waiting + 2,
          $sformatf("reissues across OPEN: %0d of 2 requests dropped on meeting the waiting OPEN", cancel_count - cancels_waiting));
    hw_tready = 1'b1;
    idle(100);
    send_packet(61, 300, 0, 1'b0, 256);
    idle(60);
    hw_seen.delete();
    expect_retry(61, 300, 1, 64'hF8000, 256);
    expect_cq_of_qp(63, 100, 400, 2, 1'b1);
    expect_cq_of_qp(2, 200, 400, 2, 1'b1);
    expect_cq_of_qp(62, 400, 400, 2, 1'b1);
    expect_cq_of_qp(62, 402, 400, 2, 1'b1);
    expect_cq_of_qp(61, 300, 400, 0, 1'b1);
    expect_ack(61, 301);
    expect_quiet("reissues checked while an OPEN waits");
    check(cancel_count > cancels_before, "reissues across OPEN: no checked request met a waiting OPEN");
    $display("reissues across OPEN: %0d dropped unchecked, %0d dropped after the check", drop_count, cancel_count - cancels_before);
  endtask

  // Eight QPs whose reads get no response expire at one tick of the reset period, while
  // retry_ is held, so the probes wait behind each other. Each QP must still be asked
  // for again from its first expiry once retry_ moves.
  task automatic timers_together();
    int start;
    int first_reissue [int];
    for (int q = 20; q < 28; q++) begin
      open_qp(q, 100 * q, 1);
    end
    start = cycle;
    retry_ready = 1'b0;
    for (int q = 20; q < 28; q++) begin
      send_req(1'b0, q, 100 * q, 2, 0, 64'h3C0000 + 64'h1000 * q, 64'hF1000, 300, 1'b1);
    end
    while (first_reissue.size() < 8 && cycle < start + 6000) begin
      @(posedge core_clk);
      retry_ready = cycle >= start + 3400;
      foreach (retry_seen[i]) begin
        if (!first_reissue.exists(int'(retry_seen[i][166:159]))) begin
          first_reissue[int'(retry_seen[i][166:159])] = cycle;
        end
      end
    end
    for (int q = 20; q < 28; q++) begin
      check(first_reissue.exists(qp(q)) && first_reissue[qp(q)] < start + 3700,
            $sformatf("timers together: qpi %0d not asked for again in its first expiry", q));
    end
    retry_ready = 1'b1;
    for (int q = 20; q < 28; q++) begin
      open_qp(q, 0, 1);
    end
    idle(200);
    check(cq_seen.size() == 8, $sformatf("timers together: %0d completions", cq_seen.size()));
    hw_seen.delete();
    cq_seen.delete();
    cq_cycle.delete();
    ack_seen.delete();
    retry_seen.delete();
    retry_cycle.delete();
    expect_quiet("timers together");
  endtask

  // Every pool entry taken by 512 READs: the next READ is not taken until a read retires.
  task automatic pool_full();
    int rows [$];
    int done_count;
    int flushed_count;
    int taken_at;
    int freed_at;
    int flush_start;
    int high_cycles;
    logic [31:0] value;
    ring_access(1'b1, 8'h02, 32'h0000_ffff, value);
    check(value == 32'h0000_ffff, "ring: TIMER_TICK write");
    for (int q = 13; q <= 50; q++) begin
      if (q != 20 && q != 22 && q != 26 && q != 33 && q != 40 && q != 46) begin
        rows.push_back(q);
      end
    end
    foreach (rows[i]) begin
      open_qp(rows[i], 1000 * rows[i], 1);
    end
    open_qp(51, 51000, 1);
    foreach (rows[i]) begin
      for (int r = 0; r < 16; r++) begin
        send_req(1'b0, rows[i], 1000 * rows[i] + r, 1, 0, 64'h300000 + 64'h1000 * i + 64'h80 * r, 64'hEC000, 64, 1'b1);
      end
    end
    check(rows.size() == 32, "pool: 32 QPs");
    taken_at = -1;
    freed_at = -1;
    high_cycles = 0;
    fork
      begin
        send_req(1'b0, 51, 51000, 1, 0, 64'h340000, 64'hED000, 64, 1'b1);
        taken_at = cycle;
      end
      begin
        for (int c = 0; c < 200; c++) begin
          @(posedge core_clk);
          high_cycles += int'(req_ready);
        end
        check(high_cycles == 0, $sformatf("pool full: req_ready high in %0d cycles", high_cycles));
        check(taken_at < 0, "pool full: a READ taken with every pool entry in use");
        send_packet(rows[0], 1000 * rows[0], 3, 1'b0, 64);
        while (cq_seen.size() == 0) begin
          @(posedge core_clk);
        end
        freed_at = cycle;
      end
    join
    $display("pool: READ taken %0d cycles after the first completion on a full pool", taken_at - freed_at);
    check(taken_at > freed_at - 8 && taken_at < freed_at + 40, "pool full: READ not taken soon after an entry was freed");
    idle(registration_bound);
    send_packet(51, 51000, 3, 1'b0, 64);
    idle(40);
    // A walk retires one read every four cycles, and stops for another QP only when the
    // completion port holds it. The OPENs break the walks, so five cycles a read are
    // allowed on the average.
    flush_start = cycle;
    foreach (rows[i]) begin
      open_qp(rows[i], 0, 1);
    end
    while (cq_seen.size() < 513 && cycle < flush_start + 4000) begin
      @(posedge core_clk);
    end
    $display("pool: 511 flushed reads retired in %0d cycles", cycle - flush_start);
    check(cycle - flush_start <= 5 * 511, "pool: flushed reads retired slower than five cycles a read");
    idle(100);
    done_count = 0;
    flushed_count = 0;
    foreach (cq_seen[c]) begin
      done_count += int'(cq_seen[c][2:1] == 2'd0);
      flushed_count += int'(cq_seen[c][2:1] == 2'd2);
    end
    check(cq_seen.size() == 513 && done_count == 2 && flushed_count == 511,
          $sformatf("pool: %0d completions, %0d done, %0d flushed", cq_seen.size(), done_count, flushed_count));
    foreach (rows[i]) begin
      int expected;
      expected = 0;
      foreach (cq_seen[c]) begin
        if (cq_seen[c][63:56] == 8'(qp(rows[i]))) begin
          check(cq_seen[c][55:32] == 24'(1000 * rows[i] + expected), $sformatf("pool: completion order of qpi %0d", rows[i]));
          expected++;
        end
      end
    end
    check(ack_seen.size() == 2, $sformatf("pool: %0d acknowledgments", ack_seen.size()));
    hw_seen.delete();
    cq_seen.delete();
    cq_cycle.delete();
    ack_seen.delete();
    expect_quiet("pool");
  endtask

  // Complete reads wait behind a held completion port while their QPs' timers run out,
  // and the core is then reset. The clear after the reset must not serve those rows.
  task automatic reset_with_reads_ready();
    logic [31:0] value;
    int offered;
    ring_access(1'b1, 8'h02, 32'd16, value);
    check(value == 32'd16, "ring: TIMER_TICK write");
    cq_ready = 1'b0;
    ack_ready = 1'b0;
    for (int q = 52; q < 60; q++) begin
      open_qp(q, 100 * q, 1);
      for (int r = 0; r < 2; r++) begin
        send_req(1'b0, q, 100 * q + r, 1, 0, 64'h200000 + 64'h1000 * q + 64'h100 * r, 64'hE8000, 64, 1'b1);
      end
    end
    idle(10);
    for (int q = 52; q < 60; q++) begin
      for (int r = 0; r < 2; r++) begin
        send_packet(q, 100 * q + r, 3, 1'b0, 64);
      end
    end
    idle(200);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    idle(20);
    core_rst_n = 1'b1;
    cq_ready = 1'b1;
    ack_ready = 1'b1;
    offered = 0;
    for (int c = 0; c < 100; c++) begin
      @(posedge core_clk);
      offered += int'(cq_valid || ack_valid || retry_valid);
    end
    check(offered == 0, $sformatf("reset with reads ready: outputs offered in %0d cycles after the reset", offered));
    check(dut.cleared && req_ready, "reset with reads ready: not ready after clearing");
    hw_seen.delete();
    cq_seen.delete();
    cq_cycle.delete();
    ack_seen.delete();
    retry_seen.delete();
    retry_cycle.delete();
    smoke();
  endtask

  // Core reset asserted between edges in the middle of transfers on every core port.
  task automatic reset_mid_transfer();
    send_req(1'b0, 5, 200, 2, 0, 64'hA0000, 64'hC0000, 512, 1'b1);
    idle(10);
    @(negedge core_clk);
    rsp_tvalid = 1'b1;
    rsp_tuser = {1'b0, 2'd0, 24'd200, 8'd5};
    rsp_tkeep = '1;
    req_valid = 1'b1;
    req_op = 1'b0;
    req_qpi = 8'd5;
    while (!rsp_tready) begin
      @(negedge core_clk);
    end
    #0.3;
    core_rst_n = 1'b0;
    #0.05;
    check(!rsp_tready && !req_ready && !hw_tvalid && !cq_valid && !ack_valid && !retry_valid,
          "reset: a valid or ready output stays high after the reset edge");
    rsp_tvalid = 1'b0;
    req_valid = 1'b0;
    idle(10);
    check(!rsp_tready && !req_ready, "reset: ready during reset");
    hw_seen.delete();
    cq_seen.delete();
    cq_cycle.delete();
    ack_seen.delete();
    retry_seen.delete();
    retry_cycle.delete();
    core_rst_n = 1'b1;
    idle(3);
    check(!rsp_tready && !req_ready, "reset: ready before the contexts are cleared");
    idle(80);
    check(dut.cleared && rsp_tready && req_ready, "reset: not ready after clearing");
    expect_quiet("after core reset");
  endtask

  // The design starts from random values and the reset falls before the first clock edge.
  initial begin
    #0.5;
    core_rst_n = 1'b0;
  end

  initial begin
    // The reset is held for its minimum of 40 ns.
    idle(20);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle(80);
    check(dut.cleared, "contexts not cleared after 80 cycles");
    smoke();
    gap_and_drops();
    timer_probe();
    timers_together();
    seventeenth_read();
    reissues_across_open();
    retry_limit();
    open_flush();
    refused();
    refused_behind_drain();
    walk_over_ready();
    probe_after_wrap();
    registrations_with_retirements();
    count_cleared_by_accept();
    gap_at_the_limit();
    throughput();
    random_traffic(1);
    random_traffic(2);
    latency_phases();
    registration_under_load();
    pool_full();
    reset_mid_transfer();
    reset_with_reads_ready();
    $display("registration: worst READ to row write %0d cycles over %0d READs", row_wait_worst, row_wait_count);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS tb_ctrl SLICES=%0d", SLICES);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: time-out");
    $finish;
  end

endmodule
