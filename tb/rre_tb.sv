`timescale 1ns/1ps

// Engine under test: rre, or a top with its ports that holds it (rre4)
`ifndef RRE_DUT
`define RRE_DUT rre
`endif

module rre_tb;
  import rre_ref::*;
  import rre_stim::*;

  // A read's first response is taken this many cycles after its registration
  localparam longint SETTLE = ROW_CYCLES;

  // A request already past its check when OPEN is taken may still be offered
  // this many cycles later.
  localparam longint OPEN_CYCLES = 16;

  // CLOCKS AND RESETS
  real  period_ns;
  real  ring_phase_ns;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  bit   core_clk_stopped;                 // holds core_clk low from its next fall
  bit   ring_clk_stopped;                 // holds ring_clk low from its next fall

  // PORTS
  logic          rsp_tvalid;
  logic          rsp_tready;
  logic [1023:0] rsp_tdata;
  logic [127:0]  rsp_tkeep;
  logic          rsp_tlast;
  logic [34:0]   rsp_tuser;

  logic          req_valid;
  logic          req_ready;
  logic          req_op;
  logic [7:0]    req_qpi;
  logic [23:0]   req_psn;
  logic [6:0]    req_npkts;
  logic [2:0]    req_pmtu;
  logic [63:0]   req_host_addr;
  logic [63:0]   req_remote_addr;
  logic [31:0]   req_lkey;
  logic [31:0]   req_rkey;
  logic [31:0]   req_length;
  logic          req_last;

  logic          hw_tvalid;
  logic          hw_tready;
  logic [1023:0] hw_tdata;
  logic [127:0]  hw_tkeep;
  logic          hw_tlast;
  logic [96:0]   hw_tuser;

  logic          ack_valid;
  logic          ack_ready;
  logic [7:0]    ack_qpi;
  logic [23:0]   ack_psn;

  logic          retry_valid;
  logic          retry_ready;
  logic [7:0]    retry_qpi;
  logic [23:0]   retry_psn;
  logic [6:0]    retry_npkts;
  logic [63:0]   retry_remote_addr;
  logic [31:0]   retry_rkey;
  logic [31:0]   retry_length;

  logic          cq_valid;
  logic          cq_ready;
  logic [7:0]    cq_qpi;
  logic [23:0]   cq_psn;
  logic [31:0]   cq_length;
  logic [1:0]    cq_status;
  logic          cq_last;

  logic          ring_in_valid;
  logic          ring_in_ready;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic          ring_out_ready;
  logic [7:0]    ring_out_data;

  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  `RRE_DUT dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rsp_tvalid        (rsp_tvalid),
    .rsp_tready        (rsp_tready),
    .rsp_tdata         (rsp_tdata),
    .rsp_tkeep         (rsp_tkeep),
    .rsp_tlast         (rsp_tlast),
    .rsp_tuser         (rsp_tuser),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_qpi           (req_qpi),
    .req_psn           (req_psn),
    .req_npkts         (req_npkts),
    .req_pmtu          (req_pmtu),
    .req_host_addr     (req_host_addr),
    .req_remote_addr   (req_remote_addr),
    .req_lkey          (req_lkey),
    .req_rkey          (req_rkey),
    .req_length        (req_length),
    .req_last          (req_last),
    .hw_tvalid         (hw_tvalid),
    .hw_tready         (hw_tready),
    .hw_tdata          (hw_tdata),
    .hw_tkeep          (hw_tkeep),
    .hw_tlast          (hw_tlast),
    .hw_tuser          (hw_tuser),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready),
    .ack_qpi           (ack_qpi),
    .ack_psn           (ack_psn),
    .retry_valid       (retry_valid),
    .retry_ready       (retry_ready),
    .retry_qpi         (retry_qpi),
    .retry_psn         (retry_psn),
    .retry_npkts       (retry_npkts),
    .retry_remote_addr (retry_remote_addr),
    .retry_rkey        (retry_rkey),
    .retry_length      (retry_length),
    .cq_valid          (cq_valid),
    .cq_ready          (cq_ready),
    .cq_qpi            (cq_qpi),
    .cq_psn            (cq_psn),
    .cq_length         (cq_length),
    .cq_status         (cq_status),
    .cq_last           (cq_last),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data)
  );

  // BENCH STATE
  string       test;
  string       tests[$];                // +test names, run in turn
  string       current;                 // the test that runs now
  int          step = 0;                // starts the test named by current
  bit          busy = 0;
  int unsigned seed;
  int          slices;
  model_c      m;
  longint      cycle;
  bit          core_judging;
  bit          ring_judging;
  int          since_release;
  bit          core_abort;
  bit          ring_abort;
  bit          finished;
  bit          trace;
  bit          keep_going;
  int          failures;
  string       inject;

  // response driver
  rsp_packet_c rsp_queue[$];
  rsp_packet_c rsp_cur;
  int          rsp_beat;
  int          rsp_idle_pct;
  longint      rsp_beats;
  longint      rsp_stalls;
  longint      rsp_headers;
  bit [5:0]    last_classes;

  // registration driver
  req_item_c   req_queue[$];
  req_item_c   req_cur;
  longint      req_taken;

  // output readiness: percent ready, and forced low up to a cycle
  int          hw_pct;
  int          ack_pct;
  int          retry_pct;
  int          cq_pct;
  longint      hw_low_until;
  longint      ack_low_until;
  longint      retry_low_until;
  longint      cq_low_until;
  longint      hw_taken;
  longint      ack_taken;
  longint      retry_taken;
  longint      cq_taken;
  longint      hw_last_cycle;
  longint      cq_first_valid;
  int          ahead_idle;
  retry_c      retries_seen[$];

  // held outputs, for the rule that valid stays with its data until taken
  bit            hw_held;
  bit            ack_held;
  bit            retry_held;
  bit            cq_held;
  logic [1249:0] hw_word;
  logic [31:0]   ack_word;
  logic [166:0]  retry_word;
  logic [66:0]   cq_word;

  // responder: answers reissues as the remote side would
  bit          responder_on;
  int          responder_loss_pct;
  int          responder_delay;

  // bench view of each QP
  int          qp_code[256];
  bit [23:0]   qp_psn[256];
  int          next_read_id;
  bit [63:0]   next_host;

  // ring master
  ring_frame_c ring_tx[$];
  ring_frame_c ring_cur;
  int          ring_byte;
  ring_frame_c ring_expect[$];
  bit [7:0]    ring_rx[6];
  int          ring_rx_count;
  int          ring_idle_pct;
  int          ring_out_pct;
  int          next_ticket;
  bit [31:0]   ring_data[int];
  bit          ring_got[int];
  bit          ring_lost[int];
  bit          ring_out_held;
  logic [7:0]  ring_out_word;
  longint      ring_cycle;

  // figures and limits
  longint      latency_max;
  longint      watchdog;

  // FAILURE
  // +keep_going reports each failure and runs on, to see past a known
  // fault while debugging; the run still ends in BENCH FAIL.
  task automatic bench_fail(string reason);
    if (keep_going && !finished) begin
      failures++;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, reason, cycle, $realtime);
      m.failed = 0;
      if (failures < 20) return;
    end
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, reason, cycle, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic int rnd(int lo, int hi);
    return int'($urandom_range(hi, lo));
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99, 0) < pct;
  endfunction

  // CLOCKS
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    forever begin
      #(period_ns / 2.0);
      if (core_clk || !core_clk_stopped) core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 0;
    #0.1;
    #(ring_phase_ns + 0.5);
    forever begin
      #5.0;
      if (ring_clk || !ring_clk_stopped) ring_clk = ~ring_clk;
    end
  end

  // CORE SIDE, EVERY EDGE
  // Outputs are judged first with the values before the edge, then the
  // drivers choose the inputs for the next cycle.
  always @(posedge core_clk) begin
    bit in_reset;
    in_reset = (core_rst_n !== 1'b1);
    if (core_judging && !finished) begin
      if (in_reset) quiet_core("while core_rst_n is low");
      else begin
        if (since_release < 64) quiet_core($sformatf("%0d cycles after the core reset, before the 64-cycle clear", since_release));
        monitor_core();
      end
    end
    if (in_reset) since_release = 0;
    else if (since_release < 1000000) since_release++;
    drive_core();
    cycle++;
    if (cycle > watchdog && !finished) bench_fail("watchdog");
  end

  task automatic quiet_core(string when);
    if ({hw_tvalid, ack_valid, retry_valid, cq_valid, rsp_tready, req_ready} !== 6'b0)
      bench_fail($sformatf("core valid/ready outputs %b (hw ack retry cq rsp_tready req_ready) %s",
                           {hw_tvalid, ack_valid, retry_valid, cq_valid, rsp_tready, req_ready}, when));
  endtask

  task automatic monitor_core();
    logic [1249:0] hw_now;
    logic [31:0]   ack_now;
    logic [166:0]  retry_now;
    logic [66:0]   cq_now;
    logic [9:0]    control;

    // No control output may be unknown once the reset has acted. The
    // x_control injection shows the check failing in four-state simulation.
    control = {hw_tvalid, hw_tlast, ack_valid, retry_valid, cq_valid, cq_status, cq_last, rsp_tready, req_ready};
    if (inject == "x_control" && since_release > 100) control[2] = 1'bx;
    if ($isunknown(control))
      bench_fail($sformatf("a control output of the core is unknown after reset: hw_tvalid %b hw_tlast %b ack_valid %b retry_valid %b cq_valid %b cq_status %b cq_last %b rsp_tready %b req_ready %b",
                           control[9], control[8], control[7], control[6], control[5], control[4:3], control[2], control[1], control[0]));
    hw_now = {hw_tdata, hw_tkeep, hw_tlast, hw_tuser};
    ack_now = {ack_qpi, ack_psn};
    retry_now = {retry_qpi, retry_psn, retry_npkts, retry_remote_addr, retry_rkey, retry_length};
    cq_now = {cq_qpi, cq_psn, cq_length, cq_status, cq_last};

    if (retry_valid === 1'b1 && !retry_held) begin
      m.retry_rise_cycle = cycle;
      m.request_offered(retry_qpi, retry_psn, int'(retry_npkts), cycle);
    end

    // valid holds with its data until taken
    if (hw_held && (hw_tvalid !== 1'b1 || hw_now !== hw_word)) bench_fail("hw_ beat withdrawn or changed before it was taken");
    if (ack_held && (ack_valid !== 1'b1 || ack_now !== ack_word)) bench_fail("ack_ withdrawn or changed before it was taken");
    if (retry_held && (retry_valid !== 1'b1 || retry_now !== retry_word)) bench_fail("retry_ withdrawn or changed before it was taken");
    if (cq_held && (cq_valid !== 1'b1 || cq_now !== cq_word)) bench_fail("cq_ withdrawn or changed before it was taken");
    hw_held = hw_tvalid && !hw_tready;
    ack_held = ack_valid && !ack_ready;
    retry_held = retry_valid && !retry_ready;
    cq_held = cq_valid && !cq_ready;
    hw_word = hw_now;
    ack_word = ack_now;
    retry_word = retry_now;
    cq_word = cq_now;

    // completions and acknowledgments are judged before this edge's host beat
    if (trace) trace_core();
    if ((cq_valid === 1'b1 && cq_ready !== 1'b1) || (ack_valid === 1'b1 && ack_ready !== 1'b1)) m.offer_stall_cycle = cycle;
    if (cq_valid) begin
      logic [1:0]  status;
      logic [23:0] psn;
      status = cq_status;
      psn = cq_psn;
      if (inject == "cq_status" && cq_taken == 2) status ^= 2'b01;
      if (inject == "cq_psn" && cq_taken == 2) psn += 24'd1;
      if (cq_first_valid < 0) cq_first_valid = cycle;
      m.cq_offer(cq_qpi, psn, cq_length, int'(status), cq_last, cq_ready, cycle);
      if (cq_ready) cq_taken++;
    end
    if (ack_valid) begin
      m.ack_offer(ack_qpi, (inject == "ack_psn" && ack_taken == 2) ? ack_psn + 24'd1 : ack_psn, ack_ready, cycle);
      if (ack_ready) ack_taken++;
    end
    if (hw_tvalid && hw_tready) begin
      logic [1023:0] data;
      logic [127:0]  keep;
      logic [96:0]   user;
      data = hw_tdata;
      keep = hw_tkeep;
      user = hw_tuser;
      if (hw_taken == 20) begin
        if (inject == "hw_data") data[8] = ~data[8];
        if (inject == "hw_keep") keep[5] = 1'b0;
        if (inject == "hw_first") user[96] = ~user[96];
        if (inject == "hw_addr") user[63:0] += 64'd128;
        if (inject == "hw_lkey") user[64] = ~user[64];
      end
      if (inject == "hw_drop" && hw_taken == 20) ;
      else m.hw_beat(user[63:0], user[95:64], user[96], hw_tlast, data, keep, cycle);
      hw_taken++;
      hw_last_cycle = cycle;
    end
    if (retry_valid !== 1'b1) m.retry_idle_cycle = cycle;
    if (retry_valid === 1'b1 && retry_ready !== 1'b1) m.retry_stall_cycle = cycle;
    if (retry_valid && retry_ready) begin
      m.retry_taken(retry_qpi, retry_psn, int'(retry_npkts) + ((inject == "retry_npkts" && retry_taken == 0) ? 1 : 0),
                    retry_remote_addr, retry_rkey, retry_length, cycle);
      retry_taken++;
      if (m.retry_log.size() > 0) retries_seen.push_back(m.retry_log[m.retry_log.size() - 1]);
    end

    // A read whose entry was taken ahead of its offer is offered as soon as
    // both ports are free, with one empty cycle between.
    if (m.ahead && cq_valid !== 1'b1 && ack_valid !== 1'b1) begin
      ahead_idle++;
      if (ahead_idle > 1) bench_fail("cq_ and ack_ both free, but the read whose entry was taken ahead of its offer is not offered");
    end else ahead_idle = 0;

    // registration
    if (req_valid && req_ready) begin
      req_cur.taken_cycle = cycle;
      if (req_cur.op) m.open_qp(req_cur.qpi, req_cur.psn, int'(req_cur.pmtu), cycle);
      else m.register_read(req_cur.rd, cycle);
      req_taken++;
      req_cur = null;
    end

    // response beats
    if (rsp_tvalid && rsp_tready) begin
      rsp_beats++;
      if (rsp_beat == 0) begin
        rsp_cur.taken_cycle = cycle;
        rsp_cur.classes = m.header(rsp_cur.qpi, rsp_cur.psn, rsp_cur.opcode, rsp_cur.error,
                                   rsp_cur.nbytes, rsp_cur.nonce, cycle);
        last_classes = rsp_cur.classes;
        rsp_headers++;
      end
      rsp_beat++;
      if (rsp_beat == rsp_cur.beats()) rsp_cur = null;
    end else if (rsp_tvalid) rsp_stalls++;

    if (m.failed) bench_fail(m.failure);
  endtask

  task automatic trace_core();
    if (cq_valid && cq_ready)
      $display("%0d cq qpi %02h psn %06h len %0d status %0d last %0d", cycle, cq_qpi, cq_psn, cq_length, cq_status, cq_last);
    if (ack_valid && ack_ready) $display("%0d ack qpi %02h psn %06h", cycle, ack_qpi, ack_psn);
    if (hw_tvalid && hw_tready)
      $display("%0d hw line %016h lkey %08h first %0d last %0d keep %032h", cycle, hw_tuser[63:0], hw_tuser[95:64], hw_tuser[96], hw_tlast, hw_tkeep);
    if (retry_valid && retry_ready)
      $display("%0d retry qpi %02h psn %06h n %0d remote %016h len %0d", cycle, retry_qpi, retry_psn, retry_npkts, retry_remote_addr, retry_length);
    if (req_valid && req_ready)
      $display("%0d req op %0d qpi %02h psn %06h n %0d", cycle, req_op, req_qpi, req_psn, req_npkts);
    if (rsp_tvalid && rsp_tready && rsp_beat == 0)
      $display("%0d rsp qpi %02h psn %06h op %0d err %0d bytes %0d", cycle, rsp_cur.qpi, rsp_cur.psn, rsp_cur.opcode, rsp_cur.error, rsp_cur.nbytes);
  endtask

  // The beat presented now is taken at the next edge at the earliest.
  function automatic bit packet_ready(rsp_packet_c p);
    if (cycle < p.not_before) return 0;
    if (p.after != null) begin
      if (p.after.taken_cycle < 0 || cycle + 1 < p.after.taken_cycle + longint'(p.delay)) return 0;
    end
    if (p.rd == null) return 1;
    if (p.rd.taken_cycle < 0) return 0;
    if (p.rd.held) return p.rd.free_cycle >= 0 && cycle + 1 >= p.rd.free_cycle + SETTLE;
    return cycle + 1 >= p.rd.taken_cycle + SETTLE;
  endfunction

  function automatic bit req_due(req_item_c it);
    if (it.after == null) return 1;
    return it.after.taken_cycle >= 0 && cycle + 1 >= it.after.taken_cycle + longint'(it.delay);
  endfunction

  task automatic drive_core();
    bit rsp_free;
    bit req_free;

    // a core reset drops what the drivers were offering
    if (core_abort) begin
      rsp_cur = null;
      req_cur = null;
      rsp_tvalid <= 1'b0;
      req_valid <= 1'b0;
      core_abort = 0;
      rsp_free = 1;
      req_free = 1;
    end else begin
      rsp_free = !(rsp_tvalid === 1'b1) || (rsp_tready === 1'b1 && core_rst_n === 1'b1);
      req_free = !(req_valid === 1'b1) || (req_ready === 1'b1 && core_rst_n === 1'b1);
    end

    // response stream
    if (rsp_free) begin
      if (rsp_cur == null && rsp_queue.size() > 0) begin
        if (packet_ready(rsp_queue[0])) begin
          rsp_cur = rsp_queue.pop_front();
          rsp_beat = 0;
        end
      end
      if (rsp_cur != null && !chance(rsp_idle_pct)) present_beat();
      else rsp_tvalid <= 1'b0;
    end

    // registration
    if (req_free) begin
      if (req_cur == null && req_queue.size() > 0) if (req_due(req_queue[0])) req_cur = req_queue.pop_front();
      if (req_cur != null) present_req();
      else req_valid <= 1'b0;
    end

    // readiness of the outputs
    hw_tready <= (cycle + 1 >= hw_low_until) && chance(hw_pct);
    ack_ready <= (cycle + 1 >= ack_low_until) && chance(ack_pct);
    retry_ready <= (cycle + 1 >= retry_low_until) && chance(retry_pct);
    cq_ready <= (cycle + 1 >= cq_low_until) && chance(cq_pct);
  endtask

  task automatic present_beat();
    logic [1023:0] data;
    logic [127:0]  keep;
    int            left;
    for (int w = 0; w < 32; w++)
      data[32*w +: 32] = payload_word(rsp_cur.qpi, rsp_cur.psn, rsp_cur.nonce, rsp_beat * 32 + w);
    left = rsp_cur.nbytes - rsp_beat * 128;
    keep = (left >= 128) ? '1 : ((128'd1 << left) - 128'd1);
    rsp_tdata <= data;
    rsp_tkeep <= keep;
    rsp_tlast <= (rsp_beat == rsp_cur.beats() - 1);
    if (rsp_beat == 0) rsp_tuser <= {rsp_cur.error, rsp_cur.opcode, rsp_cur.psn, rsp_cur.qpi};
    else rsp_tuser <= {3'($urandom), $urandom};
    rsp_tvalid <= 1'b1;
  endtask

  // Fields that the operation does not name carry noise.
  task automatic present_req();
    req_valid <= 1'b1;
    req_op <= req_cur.op;
    req_qpi <= req_cur.qpi;
    if (req_cur.op) begin
      req_psn <= req_cur.psn;
      req_pmtu <= req_cur.pmtu;
      req_npkts <= 7'($urandom);
      req_host_addr <= {$urandom, $urandom};
      req_remote_addr <= {$urandom, $urandom};
      req_lkey <= $urandom;
      req_rkey <= $urandom;
      req_length <= $urandom;
      req_last <= 1'($urandom);
    end else begin
      req_psn <= req_cur.rd.psn;
      req_pmtu <= 3'($urandom);
      req_npkts <= 7'(req_cur.rd.npkts);
      req_host_addr <= req_cur.rd.host_addr;
      req_remote_addr <= req_cur.rd.remote_addr;
      req_lkey <= req_cur.rd.lkey;
      req_rkey <= req_cur.rd.rkey;
      req_length <= req_cur.rd.length;
      req_last <= req_cur.rd.last;
    end
  endtask

  // RESPONDER
  always @(negedge core_clk) begin
    if (m != null) begin
      while (m.retry_log.size() > 0) begin
        retry_c t;
        t = m.retry_log.pop_front();
        if (responder_on) answer_retry(t);
      end
    end
  end

  // The remote side answers a reissue as a new READ from the reissued PSN.
  task automatic answer_retry(retry_c t);
    read_c r;
    int    first;
    int    last;
    r = m.find(m.qps[t.qpi].slice, t.psn);
    if (r == null) return;
    first = r.offset(t.psn);
    last = first + t.npkts - 1;
    if (last > r.npkts - 1) last = r.npkts - 1;
    for (int k = first; k <= last; k++) begin
      rsp_packet_c p;
      if (chance(responder_loss_pct)) continue;
      p = packet(r, k);
      p.opcode = answer_opcode(k - first, last - first + 1);
      p.not_before = cycle + longint'(rnd(0, responder_delay));
      rsp_queue.push_back(p);
    end
  endtask

  function automatic bit [1:0] answer_opcode(int i, int n);
    if (n == 1) return OP_ONLY;
    if (i == 0) return OP_FIRST;
    if (i == n - 1) return OP_LAST;
    return OP_MIDDLE;
  endfunction

  // RING MASTER
  always @(posedge ring_clk) begin
    bit in_reset;
    bit taken;
    in_reset = (ring_rst_n !== 1'b1);
    taken = 0;
    ring_cycle++;
    if (ring_judging && !finished) begin
      if (in_reset) quiet_ring("while ring_rst_n is low");
      else monitor_ring(taken);
    end
    drive_ring(taken, in_reset);
  end

  task automatic quiet_ring(string when);
    if ({ring_in_ready, ring_out_valid} !== 2'b0)
      bench_fail($sformatf("ring_in_ready %b ring_out_valid %b %s", ring_in_ready, ring_out_valid, when));
  endtask

  task automatic monitor_ring(output bit taken);
    taken = 0;
    if ($isunknown({ring_in_ready, ring_out_valid}))
      bench_fail($sformatf("ring_in_ready %b or ring_out_valid %b unknown after reset", ring_in_ready, ring_out_valid));
    if (ring_out_held && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_word))
      bench_fail("ring_out byte withdrawn or changed before it was taken");
    ring_out_held = ring_out_valid && !ring_out_ready;
    ring_out_word = ring_out_data;

    if (ring_in_valid && ring_in_ready) begin
      taken = 1;
      if (ring_byte == 0) ring_expect.push_back(ring_cur);
      ring_byte++;
      if (ring_byte == 6) ring_cur = null;
    end
    if (ring_out_valid && ring_out_ready) begin
      ring_rx[ring_rx_count] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 6) begin
        ring_rx_count = 0;
        ring_frame_done();
      end
    end
  endtask

  task automatic ring_frame_done();
    ring_frame_c f;
    bit [31:0]   got;
    if (ring_expect.size() == 0) begin
      bench_fail($sformatf("ring frame %02h %02h %02h %02h %02h %02h came out with none expected",
                           ring_rx[0], ring_rx[1], ring_rx[2], ring_rx[3], ring_rx[4], ring_rx[5]));
      return;
    end
    f = ring_expect.pop_front();
    if (inject == "ring_data" && f.ticket == 3) ring_rx[3] ^= 8'h10;
    got = {ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2]};
    if (ring_rx[0] !== f.rx[0] || ring_rx[1] !== f.rx[1] ||
        ((got ^ {f.rx[5], f.rx[4], f.rx[3], f.rx[2]}) & f.data_mask) != 0)
      bench_fail($sformatf("ring frame %02h %02h data 0x%08h, expected %02h %02h data 0x%08h under mask 0x%08h",
                           ring_rx[0], ring_rx[1], got, f.rx[0], f.rx[1], {f.rx[5], f.rx[4], f.rx[3], f.rx[2]}, f.data_mask));
    ring_data[f.ticket] = got;
    ring_got[f.ticket] = 1;
  endtask

  task automatic drive_ring(bit taken, bit in_reset);
    if (ring_abort) begin
      ring_cur = null;
      ring_in_valid <= 1'b0;
      ring_abort = 0;
      taken = 1;
    end
    if (!(ring_in_valid === 1'b1) || taken) begin
      if (ring_cur == null && ring_tx.size() > 0) begin
        ring_cur = ring_tx.pop_front();
        ring_byte = 0;
      end
      if (ring_cur != null && !chance(ring_idle_pct)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_cur.tx[ring_byte];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'($urandom);
      end
    end
    ring_out_ready <= chance(ring_out_pct);
  endtask

  // RING ACCESS
  function automatic int ring_send(bit [7:0] b0, bit [7:0] addr, bit [31:0] data,
                                   bit [31:0] expect_data, bit [31:0] mask);
    ring_frame_c f;
    f = new();
    f.tx[0] = b0;
    f.tx[1] = addr;
    {f.tx[5], f.tx[4], f.tx[3], f.tx[2]} = data;
    f.ticket = next_ticket++;
    if (!b0[7] && b0[5:0] == 6'd0) begin
      f.rx[0] = b0 | 8'h80;
      f.rx[1] = addr;
      {f.rx[5], f.rx[4], f.rx[3], f.rx[2]} = expect_data;
      f.data_mask = mask;
    end else begin
      f.rx = f.tx;
      f.data_mask = '1;
    end
    ring_tx.push_back(f);
    return f.ticket;
  endfunction

  task automatic ring_wait(int ticket, output bit [31:0] data, output bit lost);
    int n;
    n = 0;
    lost = 0;
    data = 0;
    while (!ring_got.exists(ticket)) begin
      if (ring_lost.exists(ticket)) begin
        lost = 1;
        return;
      end
      @(posedge ring_clk);
      n++;
      if (n > 2000) bench_fail($sformatf("ring frame %0d never came back", ticket));
    end
    data = ring_data[ticket];
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    int ticket;
    bit lost;
    ticket = ring_send(8'h00, addr, $urandom, 0, 0);
    ring_wait(ticket, data, lost);
    if (lost) bench_fail($sformatf("register 0x%02h read lost without a ring reset", addr));
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] value, bit [31:0] mask);
    bit [31:0] data;
    reg_read(addr, data);
    if (((data ^ value) & mask) != 0)
      bench_fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under 0x%08h", addr, data, value, mask));
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value, bit [31:0] after, bit [31:0] mask);
    int        ticket;
    bit        lost;
    bit [31:0] data;
    ticket = ring_send(8'h40, addr, value, after, mask);
    ring_wait(ticket, data, lost);
    if (lost) bench_fail($sformatf("register 0x%02h write lost without a ring reset", addr));
  endtask

  task automatic set_limit(int limit);
    reg_write(8'h01, 32'(limit), 32'(limit), 32'h7);
    m.retry_limit = limit;
  endtask

  // A new tick is only relied on once a period of the old one has passed.
  task automatic set_tick(int tick);
    int old;
    old = m.timer_tick;
    if (tick < old) m.timer_tick = tick;
    reg_write(8'h02, 32'(tick), 32'(tick), 32'hFFFF);
    cycles(old + 8);
    m.timer_tick = tick;
  endtask

  task automatic check_counters(string when);
    bit [31:0] values[8];
    string     s;
    for (int i = 0; i < 8; i++) reg_read(8'h10 + 8'(i), values[i]);
    if (inject == "counter") values[0]++;
    s = m.check_counters(values);
    if (s != "") bench_fail($sformatf("%s: %s", when, s));
  endtask

  task automatic check_pool_free(int expected);
    reg_expect(8'h03, {6'd0, 10'(expected), 12'd0, 3'(slices), 1'b1}, 32'h03FF_000F);
  endtask

  // SLICES BUILT
  // STATUS gives the number of slices. Traffic that must be accepted goes to
  // built slices only, and QP indices of the others stay in the refused tests.
  task automatic find_slices();
    bit [31:0] status;
    reg_read(8'h03, status);
    slices = int'(status[3:1]);
    if (slices < 1 || slices > 4) begin
      bench_fail($sformatf("STATUS reads 0x%08h: %0d slices built, 1 to 4 expected", status, slices));
      slices = 1;
    end
    m.slices = slices;
    $display("slices built: %0d", slices);
  endtask

  // The same row in a built slice
  function automatic bit [7:0] fold(bit [7:0] qpi);
    return {2'(int'(qpi[7:6]) % slices), qpi[5:0]};
  endfunction

  function automatic bit built(bit [7:0] qpi);
    return int'(qpi[7:6]) < slices;
  endfunction

  // RESETS
  task automatic core_reset(real low_ns);
    core_rst_n = 1'b0;
    core_judging = 1;
    since_release = 0;
    m.core_reset();
    rsp_queue.delete();
    req_queue.delete();
    core_abort = 1;
    hw_held = 0;
    ack_held = 0;
    retry_held = 0;
    cq_held = 0;
    #0.02;
    quiet_core("just after core_rst_n fell");
    #(low_ns - 0.02);
    core_rst_n = 1'b1;
    if (trace) $display("%0d core reset released at %0t", cycle, $realtime);
  endtask

  task automatic ring_reset(real low_ns);
    ring_rst_n = 1'b0;
    ring_judging = 1;
    foreach (ring_tx[i]) ring_lost[ring_tx[i].ticket] = 1;
    ring_tx.delete();
    foreach (ring_expect[i]) ring_lost[ring_expect[i].ticket] = 1;
    if (ring_cur != null) ring_lost[ring_cur.ticket] = 1;
    ring_expect.delete();
    ring_rx_count = 0;
    ring_abort = 1;
    ring_out_held = 0;
    #0.02;
    quiet_ring("just after ring_rst_n fell");
    #(low_ns - 0.02);
    ring_rst_n = 1'b1;
  endtask

  // The core is ready after its clear; nothing may be taken before that.
  task automatic wait_core_ready();
    int n;
    n = 0;
    while (since_release < 64 || req_ready !== 1'b1) begin
      @(negedge core_clk);
      n++;
      if (n > 400) bench_fail("req_ready not high 400 cycles after the core reset");
    end
  endtask

  // Both resets from the power-up state, at their shortest where a run
  // is about resets
  task automatic power_on();
    real extra;
    extra = (test == "ring" || test == "resets") ? 0.0 : rnd(0, 20000) / 1000.0;
    #(rnd(1000, 4000) / 1000.0);
    fork
      ring_reset(40.0 + extra);
      begin
        #(rnd(0, 3000) / 1000.0);
        core_reset(40.0 + extra);
      end
    join
    wait_core_ready();
    find_slices();
    check_pool_free(512);
  endtask

  // STIMULUS
  function automatic bit [63:0] alloc_host(int length, int offset);
    bit [63:0] a;
    a = {8'($urandom_range(255, 1)), next_host[55:0]} + 64'(offset);
    next_host += (64'(length + offset) + 64'd8191) & ~64'd4095;
    return a;
  endfunction

  function automatic read_c new_read(bit [7:0] qpi, int npkts, int length, int offset, bit last = 1);
    read_c r;
    r = new();
    r.id = next_read_id++;
    r.nonce = $urandom;
    r.qpi = qpi;
    r.psn = qp_psn[qpi];
    qp_psn[qpi] += 24'(npkts);
    r.npkts = npkts;
    r.pmtu = 128 << qp_code[qpi];
    r.length = 32'(length);
    r.last = last;
    if (length <= (npkts - 1) * r.pmtu || length > npkts * r.pmtu || npkts < 1 || npkts > 64)
      m.fail($sformatf("bench: READ of %0d packets of %0d bytes cannot hold %0d bytes", npkts, r.pmtu, length));
    r.host_addr = alloc_host(length, offset);
    r.remote_addr = {$urandom, $urandom};
    r.lkey = $urandom;
    r.rkey = $urandom;
    return r;
  endfunction

  // length whose last packet holds at least min_last bytes
  function automatic int rand_length(bit [7:0] qpi, int npkts, int min_last);
    int pmtu;
    pmtu = 128 << qp_code[qpi];
    return (npkts - 1) * pmtu + rnd(min_last, pmtu);
  endfunction

  function automatic read_c simple_read(bit [7:0] qpi, int npkts);
    return new_read(qpi, npkts, rand_length(qpi, npkts, 1), rnd(0, 127));
  endfunction

  function automatic req_item_c post_read(read_c r);
    req_item_c it;
    it = new();
    it.op = 0;
    it.qpi = r.qpi;
    it.rd = r;
    req_queue.push_back(it);
    return it;
  endfunction

  function automatic req_item_c post_open(bit [7:0] qpi, int code, bit [23:0] psn);
    req_item_c it;
    it = new();
    it.op = 1;
    it.qpi = qpi;
    it.psn = psn;
    it.pmtu = 3'(code);
    req_queue.push_back(it);
    qp_code[qpi] = code;
    qp_psn[qpi] = psn;
    return it;
  endfunction

  task automatic wait_taken(req_item_c it, int limit = 2000);
    int n;
    n = 0;
    while (it.taken_cycle < 0) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("registration for QP 0x%02h not taken after %0d cycles", it.qpi, limit));
    end
  endtask

  task automatic open_qp(bit [7:0] qpi, int code, bit [23:0] psn);
    req_item_c it;
    it = post_open(qpi, code, psn);
    wait_taken(it);
  endtask

  task automatic register(read_c r);
    req_item_c it;
    it = post_read(r);
    wait_taken(it);
  endtask

  function automatic rsp_packet_c packet(read_c r, int k);
    rsp_packet_c p;
    p = new();
    p.qpi = r.qpi;
    p.psn = r.psn_of(k);
    p.opcode = r.opcode_of(k);
    p.nbytes = r.packet_bytes(k);
    p.nonce = r.nonce;
    p.rd = r;
    p.k = k;
    return p;
  endfunction

  function automatic rsp_packet_c send(read_c r, int k);
    rsp_packet_c p;
    p = packet(r, k);
    rsp_queue.push_back(p);
    return p;
  endfunction

  task automatic send_all(read_c r);
    for (int k = 0; k < r.npkts; k++) void'(send(r, k));
  endtask

  function automatic rsp_packet_c send_raw(bit [7:0] qpi, bit [23:0] psn, bit [1:0] opcode, bit error, int nbytes);
    rsp_packet_c p;
    p = new();
    p.qpi = qpi;
    p.psn = psn;
    p.opcode = opcode;
    p.error = error;
    p.nbytes = nbytes;
    p.nonce = $urandom;
    rsp_queue.push_back(p);
    return p;
  endfunction

  task automatic wait_sent(rsp_packet_c p, int limit = 4000);
    int n;
    n = 0;
    while (p.taken_cycle < 0) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("packet QP 0x%02h PSN 0x%06h not taken after %0d cycles", p.qpi, p.psn, limit));
    end
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic bit quiet();
    return rsp_queue.size() == 0 && rsp_cur == null && req_queue.size() == 0 && req_cur == null && m.idle();
  endfunction

  task automatic drain(longint limit, string what);
    longint n;
    n = 0;
    while (!quiet()) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("%s: not finished after %0d cycles:%s", what, limit, m.pending()));
    end
  endtask

  task automatic all_ready();
    hw_pct = 100;
    ack_pct = 100;
    retry_pct = 100;
    cq_pct = 100;
    rsp_idle_pct = 0;
  endtask

  task automatic expect_class(rsp_packet_c p, int c, string what);
    wait_sent(p);
    if (p.classes != 6'(1 << c))
      bench_fail($sformatf("bench: %s expected to be %s, model gives %b", what, class_name(c), p.classes));
  endtask

  // RANDOM TRAFFIC
  int traffic_epoch;
  bit traffic_stop;

  // Random traffic loses only packets that a later packet of the same read
  // reveals, and stops losing and swapping on a QP with two timer requests in
  // its count, so reads recover through gaps alone and the count stays far
  // from the limit. Timer reissues are left to the directed runs.
  function automatic bit calm(bit [7:0] q);
    return m.count_high(m.qps[q], cycle) >= 2;
  endfunction

  function automatic int pick_npkts(int max_npkts);
    int roll;
    roll = rnd(0, 99);
    if (roll < 60) return rnd(1, (max_npkts < 8) ? max_npkts : 8);
    if (roll < 92) return rnd(1, (max_npkts < 32) ? max_npkts : 32);
    return rnd(1, max_npkts);
  endfunction

  function automatic void queue_packet(read_c r, int k, int dup_pct);
    rsp_packet_c p;
        p = send(r, k);
    if (chance(dup_pct)) begin
      p = packet(r, k);
      p.not_before = cycle + longint'(rnd(0, 200));
      rsp_queue.push_back(p);
    end
  endfunction

  // An opcode that no answer to a reissue carries at offset 0 or at the last
  // offset of a read
  function automatic bit [1:0] misplaced_opcode(int k, int npkts);
    if (npkts == 1) return 2'(rnd(0, 2));
    if (k == 0) return chance(50) ? OP_MIDDLE : OP_LAST;
    return chance(50) ? OP_FIRST : OP_MIDDLE;
  endfunction

  // Noise: strays, errors, opcodes out of place and packets of QPs never opened
  function automatic void queue_noise(bit [7:0] qps[$], read_c active[$]);
    bit [7:0]    q;
    rsp_packet_c p;
    q = qps[rnd(0, qps.size() - 1)];
    case (rnd(0, 3))
      0: void'(send_raw(q, qp_psn[q] + 24'h400000 + 24'(rnd(0, 1000)), 2'(rnd(0, 3)), 1'b0, rnd(1, 128)));
      1: if (active.size() > 0) begin
        read_c r;
        r = active[rnd(0, active.size() - 1)];
                p = packet(r, rnd(0, r.npkts - 1));
        p.error = 1'b1;
        rsp_queue.push_back(p);
      end
      2: if (active.size() > 0) begin
        read_c r;
        r = active[rnd(0, active.size() - 1)];
        p = packet(r, chance(50) ? 0 : r.npkts - 1);
        p.opcode = misplaced_opcode(p.k, r.npkts);
        rsp_queue.push_back(p);
      end
      default: void'(send_raw((slices < 4 && chance(50)) ? 8'(slices * 64 + rnd(0, 63)) : 8'h3F,
                              24'($urandom), 2'(rnd(0, 3)), 1'($urandom), rnd(1, 300)));
    endcase
  endfunction

  task automatic random_traffic(longint duration, bit [7:0] qps[$], int loss_pct, int dup_pct, int reorder_pct,
                                int noise_pct, int opens_per_100k, int max_npkts, bit aligned, int min_last = 1);
    read_c  active[$];
    int     epoch;
    longint stop_at;
    bit     reopening[bit [7:0]];
    epoch = traffic_epoch;
    foreach (qps[i]) reopening[qps[i]] = 0;
    stop_at = cycle + duration;
    while (cycle < stop_at && !traffic_stop && epoch == traffic_epoch) begin
      @(negedge core_clk);
      if (epoch != traffic_epoch) break;

      // registrations
      if (req_queue.size() < 2 && active.size() < 20) begin
        bit [7:0] q;
        q = qps[rnd(0, qps.size() - 1)];
        if (m.outstanding(q) < 10) begin
          read_c r;
          int    n;
          n = pick_npkts(max_npkts);
          r = new_read(q, n, rand_length(q, n, min_last), aligned ? 0 : rnd(0, 127));
          void'(post_read(r));
          active.push_back(r);
        end
      end

      // a QP closed by the retry limit is opened again
      foreach (qps[i]) begin
        if (!m.qps[qps[i]].open && !reopening[qps[i]] && m.qps[qps[i]].reads.size() == 0 &&
            cycle - m.qps[qps[i]].event_cycle > RACE_CYCLES) begin
          reopening[qps[i]] = 1;
          void'(post_open(qps[i], rnd(1, 5), qp_psn[qps[i]] + 24'(rnd(100, 1000))));
          for (int j = active.size() - 1; j >= 0; j--)
            if (active[j].qpi == qps[i]) active.delete(j);
        end
        if (m.qps[qps[i]].open) reopening[qps[i]] = 0;
      end

      // an OPEN flushes whatever the QP has outstanding
      if (opens_per_100k > 0 && rnd(0, 99999) < opens_per_100k) begin
        bit [7:0] q;
        q = qps[rnd(0, qps.size() - 1)];
        void'(post_open(q, rnd(1, 5), qp_psn[q] + 24'(rnd(100, 1000))));
        for (int i = active.size() - 1; i >= 0; i--)
          if (active[i].qpi == q) active.delete(i);
      end

      // packets, in PSN order within a QP, some lost, swapped or repeated
      if (rsp_queue.size() < 3 && active.size() > 0) begin
        int    i;
        read_c r;
        i = rnd(0, active.size() - 1);
        for (int j = 0; j < i; j++)
          if (active[j].qpi == active[i].qpi) begin
            i = j;
            break;
          end
        r = active[i];
        if (r.taken_cycle >= 0 && cycle >= r.taken_cycle + SETTLE) begin
          bit lose;
          lose = chance(loss_pct) && !calm(r.qpi) && r.sent < r.npkts - 1;
          if (r.sent + 1 < r.npkts && chance(reorder_pct) && !calm(r.qpi)) begin
            queue_packet(r, r.sent + 1, dup_pct);
            if (!lose) queue_packet(r, r.sent, dup_pct);
            r.sent += 2;
          end else begin
            if (!lose) queue_packet(r, r.sent, dup_pct);
            r.sent++;
          end
          if (r.sent >= r.npkts) active.delete(i);
        end
      end

      if (chance(noise_pct)) queue_noise(qps, active);
    end

    // finish what was started, unless a core reset dropped it
    if (epoch == traffic_epoch)
      foreach (active[i])
        for (int k = active[i].sent; k < active[i].npkts; k++) void'(send(active[i], k));
  endtask

  // QPs over every built slice; rows step by 3, which never repeats within 64
  function automatic void spread_qps(ref bit [7:0] qps[$], input int count, input int first);
    qps.delete();
    for (int i = 0; i < count; i++) qps.push_back(8'((i % slices) * 64 + (first + 3 * (i / slices)) % 64));
  endfunction

  task automatic open_all(bit [7:0] qps[$], int code = 0);
    req_item_c it;
    foreach (qps[i]) it = post_open(qps[i], (code > 0) ? code : rnd(1, 5), 24'($urandom));
    wait_taken(it, 4000);
  endtask

  function automatic bit head_sendable(read_c list[$], int extra);
    if (list.size() == 0) return 0;
    return list[0].taken_cycle >= 0 && cycle >= list[0].taken_cycle + SETTLE + longint'(extra);
  endfunction

  function automatic bit ring_sending(int ticket, int byte_index);
    if (ring_cur == null) return 0;
    return ring_cur.ticket == ticket && (byte_index < 0 || ring_byte == byte_index);
  endfunction

  function automatic bit ring_returning(int ticket, int byte_index);
    if (ring_expect.size() == 0) return 0;
    return ring_expect[0].ticket == ticket && ring_rx_count == byte_index && ring_out_valid === 1'b1;
  endfunction

  // Keeps the response stream full from reads registered well ahead
  task automatic stream(ref read_c active[$], input int depth);
    while (rsp_queue.size() < depth) begin
      int found;
      found = -1;
      for (int t = 0; t < 8 && active.size() > 0; t++) begin
        int i;
        i = rnd(0, (active.size() < 16 ? active.size() : 16) - 1);
        if (active[i].taken_cycle >= 0 && cycle >= active[i].taken_cycle + SETTLE + 4) begin
          found = i;
          break;
        end
      end
      if (found < 0) break;
      void'(send(active[found], active[found].sent));
      active[found].sent++;
      if (active[found].sent == active[found].npkts) active.delete(found);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    bit [7:0] qps[$];
    read_c    active[$];
    longint       warm;
    longint       window;
    longint   start;
    longint   beats0;
    longint   idle0;
    longint   idle;
    if (!$value$plusargs("window=%d", window)) window = 20000;
    warm = 2000;
    watchdog = cycle + warm + window + 60000;
    all_ready();
    set_tick(32'hFFFF);
    spread_qps(qps, 32, 1);
    open_all(qps);

    start = cycle;
    idle = 0;
    beats0 = 0;
    idle0 = 0;
    while (cycle < start + warm + window) begin
      @(negedge core_clk);
      while (req_queue.size() < 4 && active.size() < 48) begin
        bit [7:0] q;
        read_c    r;
        int       n;
        q = qps[rnd(0, qps.size() - 1)];
        if (m.outstanding(q) >= 12) break;
        n = pick_npkts(64);
        r = new_read(q, n, rand_length(q, n, 129), 0);
        void'(post_read(r));
        active.push_back(r);
      end
      stream(active, 6);
      if (rsp_tvalid !== 1'b1) idle++;
      if (cycle == start + warm) begin
        beats0 = rsp_beats;
        idle0 = idle;
      end
    end
    if (idle - idle0 > 0) bench_fail($sformatf("bench: the response stream ran dry in %0d cycles of the window", idle - idle0));
    $display("FIGURE beats_per_kcycle %0d", (rsp_beats - beats0) * 1000 / window);
    $display("workload: %0d beats in %0d cycles, %0d host-write beats, %0d completions", rsp_beats - beats0, window, hw_taken, cq_taken);
    while (active.size() > 0 || rsp_queue.size() > 0) begin
      @(negedge core_clk);
      stream(active, 6);
    end
    drain(40000, "workload drain");
    check_counters("workload");
  endtask

  // LATENCY
  task automatic pipeline_empty(int limit);
    int n;
    n = 0;
    while (rsp_queue.size() > 0 || rsp_cur != null || m.hwq.size() > 0 || m.rx_in_burst) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("host writes pending after %0d cycles:%s", limit, m.pending()));
    end
  endtask

  // RETIREMENT TIMING
  // With every output ready and nothing else under way, a read that finishes
  // done is offered on cq_ and ack_ together, RETIRE_DELAY or one more cycle
  // after hw_ takes its last beat, and finished reads of one QP behind it
  // follow every RETIRE_CYCLES.
  localparam longint RETIRE_DELAY = 15;
  localparam longint RETIRE_CYCLES = 2;

  task automatic wait_offered(read_c r, int limit);
    int n;
    n = 0;
    while (r.offer_cycle < 0 || r.ack_offer_cycle < 0) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("%s not completed %0d cycles after its last packet was sent", r.name(), limit));
    end
  endtask

  task automatic retire_delay(read_c r, output longint delay);
    if (r.offer_cycle != r.ack_offer_cycle)
      bench_fail($sformatf("%s offered on cq_ in cycle %0d and on ack_ in cycle %0d with both ports ready",
                           r.name(), r.offer_cycle, r.ack_offer_cycle));
    delay = r.offer_cycle - r.data_cycle;
  endtask

  task automatic retire_timing(bit [7:0] q);
    read_c       train[$];
    rsp_packet_c p;
    bit          seen[2];
    longint      delay;

    // lone reads, the last beat swept over both cycles of a slot
    seen = '{0, 0};
    for (int i = 0; i < 12 && !(i >= 4 && seen[0] && seen[1]); i++) begin
      read_c r;
      int    n;
      n = 1 + i % 3;
      r = new_read(q, n, rand_length(q, n, 1), rnd(0, 127));
      register(r);
      cycles(int'(SETTLE) + i % 4);
      for (int k = 0; k < n; k++) p = send(r, k);
      wait_sent(p);
      wait_offered(r, 200);
      retire_delay(r, delay);
      if (delay != RETIRE_DELAY && delay != RETIRE_DELAY + 1)
        bench_fail($sformatf("%s offered %0d cycles after its last host-write beat, expected %0d or %0d",
                             r.name(), delay, RETIRE_DELAY, RETIRE_DELAY + 1));
      if (delay == RETIRE_DELAY || delay == RETIRE_DELAY + 1) seen[delay - RETIRE_DELAY] = 1;
      drain(200, "lone reads");
    end
    if (!(seen[0] && seen[1])) bench_fail("bench: lone reads did not meet both cycles of a slot");

    // reads that wait finished behind an incomplete head retire back to back
    for (int i = 0; i < 8; i++) train.push_back(simple_read(q, 1 + i % 2));
    foreach (train[i]) void'(post_read(train[i]));
    wait_taken(req_queue[req_queue.size() - 1]);
    cycles(int'(SETTLE));
    for (int i = 1; i < 8; i++) send_all(train[i]);
    for (int k = 0; k < train[0].npkts - 1; k++) void'(send(train[0], k));
    pipeline_empty(2000);
    cycles(100);
    p = send(train[0], train[0].npkts - 1);
    wait_sent(p);
    wait_offered(train[7], 400);
    retire_delay(train[0], delay);
    if (delay != RETIRE_DELAY && delay != RETIRE_DELAY + 1)
      bench_fail($sformatf("head %s offered %0d cycles after its last host-write beat, expected %0d or %0d",
                           train[0].name(), delay, RETIRE_DELAY, RETIRE_DELAY + 1));
    for (int i = 1; i < 8; i++) begin
      retire_delay(train[i], delay);
      if (train[i].offer_cycle - train[i - 1].offer_cycle != RETIRE_CYCLES)
        bench_fail($sformatf("%s offered %0d cycles after the read before it, expected %0d",
                             train[i].name(), train[i].offer_cycle - train[i - 1].offer_cycle, RETIRE_CYCLES));
    end
    drain(400, "reads retired back to back");
  endtask

  task automatic test_latency();
    bit [7:0] qps[$];
    int       worst[3];
    watchdog = cycle + 40000;
    all_ready();
    set_tick(32'hFFFF);
    qps = '{8'h02, 8'h47, 8'h8C, 8'hD1, 8'h15, 8'h5A, 8'hA3, 8'hEE, 8'h20, 8'h61};
    foreach (qps[i]) qps[i] = fold(qps[i]);
    foreach (qps[i]) void'(post_open(qps[i], 1 + i % 5, 24'($urandom)));
    wait_taken(req_queue[req_queue.size() - 1]);
    drain(2000, "latency open");
    foreach (worst[i]) worst[i] = 0;
    for (int i = 0; i < 40; i++) begin
      bit [7:0] q;
      read_c    r;
      int       n;
      int       kind;
      q = qps[i % qps.size()];
      n = rnd(1, 4);
      kind = i % 3;
      if (kind == 2) r = new_read(q, n, (n - 1) * (128 << qp_code[q]) + rnd(1, 128), rnd(0, 127));
      else r = new_read(q, n, rand_length(q, n, 129), (kind == 1) ? rnd(1, 127) : 0);
      register(r);
      cycles(int'(SETTLE));
      for (int k = 0; k < n; k++) begin
        rsp_packet_c p;
        longint      lat;
        pipeline_empty(2000);
        cycles(16 + rnd(0, 3));
        p = send(r, k);
        wait_sent(p);
        pipeline_empty(2000);
        lat = m.latency_last;
        if (lat < 0) bench_fail("bench: no host-write beat seen for the latency packet");
        if (r.packet_bytes(k) <= 128 && k == n - 1) kind = 2;
        if (lat > longint'(worst[kind])) worst[kind] = int'(lat);
        if (lat > latency_max) latency_max = lat;
      end
    end
    $display("latency: aligned %0d, misaligned %0d, one-beat last packets %0d cycles", worst[0], worst[1], worst[2]);
    for (int s = 0; s < slices; s++) retire_timing(qps[s]);
    $display("FIGURE latency_cycles %0d", latency_max);
    check_counters("latency");
  endtask

  // RATES
  task automatic test_rates();
    watchdog = cycle + 80000;
    all_ready();
    set_tick(32'hFFFF);
    // The saturated case runs first, while QPs 0x3A to 0x3C are still closed.
    rate_saturated();
    rate_one_slice();
    rate_registrations();
    rate_one_beat();
    rate_misaligned();
    check_counters("rates");
  endtask

  // All traffic on one slice (1 where built), two-beat packets, four-packet
  // reads from its 64 QPs in turn
  task automatic rate_one_slice();
    read_c  order[$];
    int     next_qp;
    longint     window;
    longint start;
    longint beats0;
    longint stalls0;
    int     dry;
    bit [7:0] qps[$];
    for (int j = 0; j < 64; j++) qps.push_back(8'((1 % slices) * 64 + j));
    open_all(qps, 1);
    next_qp = 0;
    window = 4000;
    start = cycle;
    beats0 = 0;
    stalls0 = 0;
    dry = 0;
    while (cycle < start + 800 + window) begin
      @(negedge core_clk);
      while (req_queue.size() < 4 && order.size() < 24) begin
        read_c r;
        r = new_read(qps[next_qp], 4, 1024, 0);
        next_qp = (next_qp + 1) % 64;
        void'(post_read(r));
        order.push_back(r);
      end
      while (rsp_queue.size() < 6 && head_sendable(order, 4)) begin
        void'(send(order[0], order[0].sent));
        order[0].sent++;
        if (order[0].sent == 4) void'(order.pop_front());
      end
      if (cycle == start + 800) begin
        beats0 = rsp_beats;
        stalls0 = rsp_stalls;
      end
      if (cycle > start + 800 && rsp_tvalid !== 1'b1) dry++;
    end
    if (dry > 0) bench_fail($sformatf("bench: the one-slice stream ran dry in %0d cycles", dry));
    $display("FIGURE one_slice_beats_per_kcycle %0d", (rsp_beats - beats0) * 1000 / window);
    if (rsp_beats - beats0 < window)
      bench_fail($sformatf("one slice, two-beat packets from 64 QPs: %0d beats in %0d cycles, %0d stalls; one beat per cycle is specified",
                           rsp_beats - beats0, window, rsp_stalls - stalls0));
    while (order.size() > 0) begin
      @(negedge core_clk);
      while (rsp_queue.size() < 6 && head_sendable(order, 0)) begin
        void'(send(order[0], order[0].sent));
        order[0].sent++;
        if (order[0].sent == 4) void'(order.pop_front());
      end
    end
    drain(20000, "one-slice rate");
  endtask

  // READs of one packet on one slice, 400 back to back with no retirement
  // beside them, must come at one registration every four cycles, and so must
  // the same stream with each READ answered as soon as it may be.
  task automatic rate_registrations();
    read_c    order[$];
    read_c    posted[$];
    bit [7:0] qps[$];
    longint   window;
    longint   from;
    longint   taken;
    int       next_qp;
    for (int j = 0; j < 64; j++) qps.push_back(8'((1 % slices) * 64 + j));
    for (int i = 0; i < 400; i++) begin
      order.push_back(new_read(qps[i % 64], 1, rnd(1, 128), 0));
      void'(post_read(order[i]));
    end
    wait_taken(req_queue[req_queue.size() - 1], 4000);
    taken = order[399].taken_cycle - order[0].taken_cycle;
    $display("FIGURE registration_cycles %0d", taken / 399);
    if (taken > 4 * 399 + 4)
      bench_fail($sformatf("one slice, READs of one packet: 400 registrations in %0d cycles; one every four cycles is specified",
                           taken + 1));
    foreach (order[i]) void'(send(order[i], 0));
    order.delete();
    drain(20000, "registrations back to back");

    window = 8000;
    next_qp = 0;
    from = cycle + 400;
    while (cycle < from + window) begin
      @(negedge core_clk);
      while (req_queue.size() < 4) begin
        read_c r;
        r = new_read(qps[next_qp], 1, rnd(1, 128), 0);
        next_qp = (next_qp + 1) % 64;
        void'(post_read(r));
        order.push_back(r);
        posted.push_back(r);
      end
      while (rsp_queue.size() < 6 && head_sendable(order, 0)) begin
        void'(send(order[0], 0));
        void'(order.pop_front());
      end
    end
    taken = 0;
    foreach (posted[i])
      if (posted[i].taken_cycle >= from && posted[i].taken_cycle < from + window) taken++;
    $display("FIGURE retired_registrations_per_kcycle %0d", taken * 1000 / window);
    if (taken * 1000 / window < 250)
      bench_fail($sformatf("one slice, READs of one packet answered at once: %0d registrations in %0d cycles; one every four cycles is specified",
                           taken, window));
    while (order.size() > 0) begin
      @(negedge core_clk);
      while (rsp_queue.size() < 6 && head_sendable(order, 0)) begin
        void'(send(order[0], 0));
        void'(order.pop_front());
      end
    end
    drain(20000, "registrations beside retirements");
  endtask

  // One-beat packets over all built slices, registered beforehand; 512 reads
  // fill the pool
  task automatic rate_one_beat();
    bit [7:0]    qps[$];
    read_c       reads[$];
    rsp_packet_c first;
    rsp_packet_c last;
    spread_qps(qps, 32, 5);
    open_all(qps, 1);
    for (int j = 0; j < 16; j++)
      foreach (qps[i]) begin
        read_c r;
        r = new_read(qps[i], 1, rnd(1, 128), rnd(0, 127));
        void'(post_read(r));
        reads.push_back(r);
      end
    wait_taken(req_queue[req_queue.size() - 1], 20000);
    cycles(int'(SETTLE));
    check_pool_free(0);
    foreach (reads[i]) begin
      rsp_packet_c p;
      p = send(reads[i], 0);
      if (i == 0) first = p;
      last = p;
    end
    wait_sent(last, 20000);
    $display("FIGURE one_beat_headers_per_kcycle %0d", (longint'(reads.size()) - 1) * 1000 / (last.taken_cycle - first.taken_cycle));
    drain(20000, "one-beat rate");
  endtask

  // PMTU 256 buffers 64 bytes past a line
  task automatic rate_misaligned();
    bit [7:0] qps[$];
    read_c    active[$];
    longint       window;
    longint   start;
    longint   beats0;
    spread_qps(qps, 8, 40);
    open_all(qps, 1);
    window = 3000;
    start = cycle;
    beats0 = 0;
    while (cycle < start + 600 + window) begin
      @(negedge core_clk);
      while (req_queue.size() < 4 && active.size() < 24) begin
        read_c r;
        r = new_read(qps[rnd(0, qps.size() - 1)], 16, 16 * 256, 64);
        void'(post_read(r));
        active.push_back(r);
      end
      stream(active, 6);
      if (cycle == start + 600) beats0 = rsp_beats;
    end
    $display("FIGURE misaligned_beats_per_kcycle %0d", (rsp_beats - beats0) * 1000 / window);
    while (active.size() > 0) begin
      @(negedge core_clk);
      stream(active, 6);
    end
    drain(20000, "misaligned rate");
  endtask

  // One QP of slice 0 at full rate while OPEN, registrations and retirements
  // go on for other QPs of that slice
  task automatic rate_saturated();
    read_c  mine[$];
    longint     window;
    longint start;
    longint beats0;
    longint side_start;
    open_qp(8'h01, 1, 24'h100000);
    for (int j = 2; j < 10; j++) void'(post_open(8'(j), rnd(1, 5), 24'($urandom)));
    window = 4000;
    start = cycle;
    beats0 = 0;
    side_start = cq_taken;
    while (cycle < start + 600 + window) begin
      @(negedge core_clk);
      if (mine.size() < 3 && req_queue.size() < 2) begin
        read_c r;
        r = new_read(8'h01, 64, 64 * 256, 0);
        void'(post_read(r));
        mine.push_back(r);
      end
      while (rsp_queue.size() < 6 && head_sendable(mine, 0)) begin
        void'(send(mine[0], mine[0].sent));
        mine[0].sent++;
        if (mine[0].sent == mine[0].npkts) void'(mine.pop_front());
      end
      if (req_queue.size() < 2 && chance(8)) begin
        bit [7:0] q;
        q = 8'(rnd(2, 9));
        case (rnd(0, 2))
          0: if (m.outstanding(q) < 6) void'(post_read(simple_read(q, rnd(1, 8))));
          1: void'(post_open(q, rnd(1, 5), qp_psn[q] + 24'd100));
          default: void'(post_read(simple_read(8'(rnd(8'h3A, 8'h3C)), 1)));
        endcase
      end
      if (cycle == start + 600) begin
        beats0 = rsp_beats;
        m.latency_max = 0;
      end
    end
    $display("FIGURE saturated_slice_beats_per_kcycle %0d", (rsp_beats - beats0) * 1000 / window);
    $display("FIGURE saturated_slice_latency_cycles %0d", m.latency_max);
    $display("saturated slice: %0d side completions during the window", cq_taken - side_start);
    while (mine.size() > 0) begin
      @(negedge core_clk);
      while (rsp_queue.size() < 6 && head_sendable(mine, 0)) begin
        void'(send(mine[0], mine[0].sent));
        mine[0].sent++;
        if (mine[0].sent == mine[0].npkts) void'(mine.pop_front());
      end
    end
    for (int j = 2; j < 10; j++) void'(post_open(8'(j), 1, qp_psn[j] + 24'd100));
    drain(20000, "saturated slice");
  endtask

  // PROTOCOL
  function automatic rsp_packet_c send_order(read_c r, int order[$]);
    rsp_packet_c p;
    foreach (order[i]) p = send(r, order[i]);
    return p;
  endfunction

  // RULES FROM THE PROTOCOL MODEL
  // OPEN between two headers of one QP two cycles apart: the header after
  // the OPEN takes the OPEN's expected PSN, not the bypass from the header
  // before. In the second pass the QP was closed and the first is refused.
  // READs of 64 packets, whose range wraps the low six PSN bits, in every
  // ring entry of one row. The start's low bits first differ from the end's
  // in the upper, the middle and the lower pair of bits in turn.
  task automatic wrap_every_entry();
    bit [7:0]  q;
    bit [5:0]  starts[3];
    read_c     set[$];
    req_item_c it;
    q = 8'h0E;
    starts[0] = 6'h20;
    starts[1] = 6'h24;
    starts[2] = 6'h25;
    open_qp(q, 1, 24'h345000);
    for (int i = 0; i < 48; i++) begin
      qp_psn[q] = {qp_psn[q][23:6] + 18'd1, starts[i / 16]};
      set.push_back(new_read(q, 64, 64 * 256 - rnd(0, 255), 0));
      it = post_read(set[set.size() - 1]);
      if (i % 8 == 7) begin
        wait_taken(it);
        cycles(int'(SETTLE));
        foreach (set[j]) send_all(set[j]);
        drain(8000, "reads wrapping the low PSN bits");
        set.delete();
      end
    end
  endtask

  task automatic cex_open_between_headers();
    for (int pass = 0; pass < 2; pass++)
      for (int d = 1; d <= 6; d++) begin
        bit [7:0]    q;
        read_c       r;
        read_c       r2;
        rsp_packet_c h1;
        req_item_c   it;
        longint      count0;
        q = (pass == 0) ? 8'h0D : 8'(8'h27 + d);
        if (pass == 0) begin
          open_qp(q, 1, 24'd1000);
          r = new_read(q, 4, 4 * 256, 0);
          register(r);
          void'(send_order(r, '{0, 1}));
          h1 = send(r, 2);
          void'(send(r, 3));
        end else begin
          h1 = send_raw(q, 24'd1002, OP_MIDDLE, 1'b0, 256);
          void'(send_raw(q, 24'd1003, OP_LAST, 1'b0, 100));
        end
        it = post_open(q, 1, 24'd50);
        it.after = h1;
        it.delay = d;
        r2 = new_read(q, 3, 3 * 256, 0);
        void'(post_read(r2));
        wait_taken(it);
        count0 = retry_taken;
        void'(send_order(r2, '{2, 0, 1}));
        drain(4000, "OPEN between two headers");
        if (retry_taken != count0 + 1 || retries_seen[retries_seen.size() - 1].psn != 24'd50 ||
            retries_seen[retries_seen.size() - 1].npkts != 2)
          bench_fail($sformatf("OPEN %0d cycles after a header: the first gap after it did not ask for PSN 50 x2", d));
      end
  endtask

  // Two headers of one fresh read two cycles apart: the second sees the
  // first's window bit, not the fresh entry's empty half.
  task automatic cex_fresh_read_twice();
    for (int i = 0; i < 8; i++) begin
      bit [7:0]    q;
      read_c       r;
      rsp_packet_c p;
      longint      count0;
      q = 8'((i % slices) * 64 + 14);
      open_qp(q, 1, 24'($urandom));
      r = new_read(q, 1, rnd(1, 128), 0);
      register(r);
      void'(send(r, 0));
      p = send(r, 0);
      p.rd = null;
      expect_class(p, CLASS_DUPLICATE, "a duplicate two cycles behind the first header of a read");
      drain(2000, "fresh read twice");
      r = new_read(q, 2, 256 + rnd(1, 128), 0);
      register(r);
      count0 = retry_taken;
      send_all(r);
      drain(2000, "fresh read of two packets");
      if (retry_taken != count0) bench_fail("a reissue for a fresh read whose packets came two cycles apart");
    end
  endtask

  task automatic test_protocol();
    read_c       r;
    read_c       a;
    read_c       b;
    read_c       c;
    read_c       set[$];
    rsp_packet_c p;
    req_item_c   it;
    longint      retries0;
    bit [7:0]    second;
    bit [7:0]    third;
    bit [7:0]    fourth;
    bit [7:0]    between;
    bit [7:0]    split;
    watchdog = cycle + 60000;
    all_ready();
    set_tick(32'hFFFF);
    second = fold(8'h45);
    third = fold(8'h8A);
    fourth = fold(8'hC3);
    between = fold(8'h46);
    split = fold(8'h47);
    void'(post_open(8'h01, 1, 24'h000100));
    void'(post_open(8'h02, 1, 24'h000000));
    void'(post_open(second, 2, 24'h123400));
    void'(post_open(third, 3, 24'hFFFFF0));
    open_qp(fourth, 5, 24'h7FFFF8);

    // headers of one QP two cycles apart, in order and with gaps
    r = new_read(8'h01, 64, 64 * 256, 0);
    register(r);
    send_all(r);
    drain(4000, "back-to-back headers");
    r = new_read(8'h01, 12, 12 * 256, 0);
    register(r);
    void'(send_order(r, '{0, 1, 3, 4, 2, 7, 5, 6, 11, 8, 9, 10}));
    drain(4000, "gaps within a read");

    // duplicates of packets taken ahead of a gap, before it fills
    r = new_read(8'h01, 6, 6 * 256, 0);
    register(r);
    void'(send_order(r, '{0, 2, 3, 2, 3, 1, 4, 5}));
    drain(4000, "duplicates ahead of a gap");

    // one-beat reads back to back on one QP
    set.delete();
    for (int i = 0; i < 16; i++) begin
      set.push_back(new_read(8'h02, 1, rnd(1, 128), rnd(0, 127)));
      it = post_read(set[i]);
    end
    wait_taken(it);
    foreach (set[i]) void'(send(set[i], 0));
    drain(4000, "one-beat reads");

    // first packet lost, then found
    r = new_read(second, 4, rand_length(second, 4, 1), rnd(0, 127));
    register(r);
    void'(send_order(r, '{1, 0, 2, 3}));
    drain(4000, "first packet late");

    // gaps across reads: only the read's own packets are asked for
    a = new_read(second, 4, 4 * 512, 0);
    b = new_read(second, 4, rand_length(second, 4, 1), 5);
    void'(post_read(a));
    register(b);
    void'(send(a, 0));
    void'(send(b, 1));
    void'(send(a, 1));
    void'(send(a, 2));
    void'(send(a, 3));
    void'(send(b, 0));
    void'(send(b, 2));
    void'(send(b, 3));
    drain(4000, "gaps across reads");

    // READ 100-103, a WRITE's PSNs 104-109, READ 110-113: no reissue
    open_qp(between, 1, 24'd100);
    a = new_read(between, 4, 4 * 256, 0);
    qp_psn[between] += 24'd6;
    b = new_read(between, 4, 4 * 256, 0);
    void'(post_read(a));
    register(b);
    retries0 = retry_taken;
    send_all(a);
    send_all(b);
    drain(4000, "READ, WRITE, READ");
    if (retry_taken != retries0) bench_fail("a reissue for PSNs between two reads");
    p = send_raw(between, 24'd106, OP_ONLY, 1'b0, 64);
    expect_class(p, CLASS_STRAY, "a PSN between two reads");

    // duplicates and strays
    r = new_read(8'h01, 6, rand_length(8'h01, 6, 1), rnd(0, 127));
    register(r);
    void'(send(r, 0));
    void'(send(r, 1));
    p = send(r, 1);
    void'(send(r, 2));
    void'(send(r, 0));
    void'(send(r, 3));
    void'(send(r, 4));
    void'(send(r, 5));
    expect_class(p, CLASS_DUPLICATE, "a repeated packet");
    drain(4000, "duplicates");
    cycles(100);
    p = send(r, 2);
    expect_class(p, CLASS_STRAY, "a packet of a finished read");
    void'(send_raw(8'h01, qp_psn[8'h01] + 24'd50, OP_ONLY, 1'b0, 100));
    void'(send_raw(8'h01, r.psn - 24'd1000, OP_FIRST, 1'b0, 256));
    drain(4000, "strays");

    // errors: the error bit, opcodes out of place, and an error packet ahead
    r = new_read(8'h01, 4, 4 * 256, 0);
    register(r);
    p = packet(r, 1);
    p.error = 1'b1;
    rsp_queue.push_back(p);
    p = packet(r, 0);
    p.opcode = OP_MIDDLE;
    rsp_queue.push_back(p);
    p = packet(r, 3);
    p.opcode = OP_FIRST;
    rsp_queue.push_back(p);
    p = packet(r, 0);
    p.opcode = OP_LAST;
    rsp_queue.push_back(p);
    p = packet(r, 3);
    p.opcode = OP_MIDDLE;
    rsp_queue.push_back(p);
    expect_class(p, CLASS_ERROR, "an opcode out of place");
    send_all(r);
    drain(4000, "errors");
    r = new_read(8'h02, 1, 100, 3);
    register(r);
    for (int i = 0; i < 3; i++) begin
      p = packet(r, 0);
      p.opcode = 2'(i);
      rsp_queue.push_back(p);
    end
    void'(send(r, 0));
    drain(4000, "one-packet opcodes");
    r = new_read(8'h01, 8, 8 * 256, 0);
    register(r);
    void'(send(r, 0));
    p = packet(r, 5);
    p.error = 1'b1;
    rsp_queue.push_back(p);
    void'(send(r, 3));
    void'(send_order(r, '{1, 2, 4, 5, 6, 7}));
    drain(4000, "an error packet ahead");

    // refused: a QP never opened
    p = send_raw(8'h30, 24'd5, OP_ONLY, 1'b0, 64);
    expect_class(p, CLASS_REFUSED, "a packet of a QP never opened");
    r = new_read(8'h31, 2, 300, 0);
    register(r);
    drain(4000, "refused READ");

    // slices that are not built refuse at once, after an OPEN too
    for (int s = slices; s < 4; s++) begin
      bit [7:0] q;
      q = 8'(s * 64 + 5);
      r = new_read(q, 2, 300, 0);
      register(r);
      p = send(r, 0);
      expect_class(p, CLASS_REFUSED, "a packet of a slice that is not built");
      open_qp(q, 1, r.psn);
      r = new_read(q, 1, 64, 0);
      register(r);
      void'(send(r, 0));
      void'(send_raw(q, r.psn, OP_ONLY, 1'b1, 64));
      drain(4000, "READ of a slice that is not built");
    end

    // an RDMA READ of 128 packets in two registrations
    open_qp(split, 1, 24'h00AB00);
    a = new_read(split, 64, 64 * 256, 0, 1'b0);
    b = new_read(split, 64, 64 * 256 - 77, 0, 1'b1);
    b.host_addr = a.host_addr + 64'(a.length);
    b.remote_addr = a.remote_addr + 64'(a.length);
    b.lkey = a.lkey;
    b.rkey = a.rkey;
    void'(post_read(a));
    register(b);
    send_all(a);
    send_all(b);
    drain(6000, "split RDMA READ");

    // registration and retirement on one QP in adjacent slots
    for (int d = 0; d < 24; d++) begin
      a = new_read(8'h01, 1, rnd(129, 256), 0);
      register(a);
      cycles(int'(SETTLE));
      p = send(a, 0);
      wait_sent(p);
      cycles(d);
      b = new_read(8'h01, 2, rand_length(8'h01, 2, 1), rnd(0, 127));
      c = new_read(8'h01, 1, rnd(1, 256), rnd(0, 127));
      void'(post_read(b));
      if (d % 2 == 0) void'(post_read(c));
      send_all(b);
      if (d % 2 == 0) send_all(c);
      drain(4000, "registration beside retirement");
    end

    // reads that share window rows, headers interleaved two cycles apart
    for (int pass = 0; pass < 2; pass++) begin
      set.delete();
      for (int i = 0; i < 8; i++) begin
        bit [7:0] q;
        q = (pass == 0) ? ((i % 2 == 1) ? second : 8'h01) : 8'h01;
        if (pass == 0 && i >= 4) q = (i % 2 == 1) ? third : fourth;
        set.push_back(new_read(q, 4, 4 * (128 << qp_code[q]), 0));
        it = post_read(set[i]);
      end
      wait_taken(it);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 8; i++) void'(send(set[(pass == 0) ? i : 7 - i], k));
      drain(8000, "shared window rows");
    end

    // PSNs across the wrap, with a gap at the wrap
    r = new_read(third, 32, 32 * 1024, 0);
    register(r);
    for (int k = 0; k < 32; k++)
      if (r.psn_of(k) != 24'hFFFFFF) void'(send(r, k));
    for (int k = 0; k < 32; k++)
      if (r.psn_of(k) == 24'hFFFFFF) void'(send(r, k));
    drain(8000, "PSN wrap");

    // every PMTU, odd lengths and host offsets
    for (int i = 0; i < 20; i++) begin
      bit [7:0] q;
      q = (i % 4 == 0) ? 8'h01 : (i % 4 == 1) ? second : (i % 4 == 2) ? third : fourth;
      r = simple_read(q, rnd(1, 6));
      void'(post_read(r));
      send_all(r);
    end
    drain(20000, "PMTU and offsets");
    check_counters("protocol");

    // On every built slice, sixteen reads on one QP: a seventeenth is taken
    // and held, a response to it is a stray, and nothing behind it is taken.
    for (int s = 0; s < slices; s++) begin
      bit [7:0]    q;
      rsp_packet_c early;
      q = 8'(s * 64 + 2);
      if (s > 0) open_qp(q, 1, 24'($urandom));
      set.delete();
      for (int i = 0; i < 16; i++) begin
        set.push_back(new_read(q, 2, rand_length(q, 2, 1), 0));
        it = post_read(set[i]);
      end
      wait_taken(it);
      c = new_read(q, 1, 64, 0);
      it = post_read(c);
      r = new_read(8'h01, 1, 64, 0);
      void'(post_read(r));
      wait_taken(it, 300);
      cycles(int'(SETTLE));
      early = packet(c, 0);
      early.rd = null;
      rsp_queue.push_back(early);
      expect_class(early, CLASS_STRAY, "a response to a READ held for a read entry");
      cycles(100);
      if (r.taken_cycle >= 0) bench_fail("a registration behind a held READ was taken");
      if (req_valid !== 1'b1) bench_fail("bench: the waiting READ is not on the port");
      foreach (set[i]) send_all(set[i]);
      void'(send(c, 0));
      void'(send(r, 0));
      drain(8000, "seventeenth read");
      if (c.taken_cycle > r.taken_cycle) bench_fail("registrations taken out of order");
    end

    // A READ of another QP is taken just before the seventeenth, which then
    // comes while req_ready is high, at each phase. The ring of the
    // seventeenth is looked up only as it is taken.
    for (int s = 0; s < slices; s++)
      for (int d = 0; d < 8; d++) begin
        bit [7:0]  q;
        read_c     other;
        q = 8'(s * 64 + 2);
        set.delete();
        for (int i = 0; i < 16; i++) begin
          set.push_back(new_read(q, 1, rnd(1, 128), 0));
          it = post_read(set[i]);
        end
        wait_taken(it);
        other = new_read(8'h01, 1, 64, 0);
        register(other);
        cycles(4 + d);
        if (req_ready !== 1'b1) bench_fail("req_ready low with no registration waiting");
        c = new_read(q, 1, 64, 0);
        it = post_read(c);
        r = new_read(8'h01, 1, 64, 0);
        void'(post_read(r));
        wait_taken(it, 300);
        cycles(int'(SETTLE));
        if (r.taken_cycle >= 0) bench_fail("a registration behind a held READ was taken");
        foreach (set[i]) send_all(set[i]);
        send_all(other);
        send_all(c);
        send_all(r);
        drain(8000, "seventeenth read with req_ready high");
      end

    // forty reads of one QP at once: each beyond sixteen is held, then freed
    set.delete();
    for (int i = 0; i < 40; i++) begin
      int n;
      n = rnd(1, 3);
      set.push_back(new_read(8'h02, n, rand_length(8'h02, n, 1), rnd(0, 127)));
      void'(post_read(set[i]));
      send_all(set[i]);
    end
    drain(20000, "reads held one after another");
    check_counters("protocol, sixteen reads");
    wrap_every_entry();

    cex_open_between_headers();
    cex_fresh_read_twice();
    check_counters("protocol, model cases");
  endtask

  // RULES FROM THE PROTOCOL MODEL
  // No reissue for a read that has finished: a refused read that waits for
  // its completion past several timer periods, a gap header in flight when
  // OPEN flushes its read, and a timer probe in flight across OPEN
  function automatic int reissues_of(bit [7:0] q, bit [23:0] psn, longint after);
    int n;
    n = 0;
    foreach (retries_seen[i])
      if (retries_seen[i].qpi == q && retries_seen[i].psn == psn && retries_seen[i].offered > after) n++;
    return n;
  endfunction

  task automatic cex_finished_reads();
    bit [7:0]    q;
    read_c       r;
    read_c       r2;
    rsp_packet_c p;
    req_item_c   it;
    longint      count0;
    q = 8'h05;
    set_limit(1);
    set_tick(16);

    // a refused read held back by cq_ready
    count0 = retry_taken;
    qp_psn[q] = 24'd100;
    r = new_read(q, 1, 256, 0);
    cq_low_until = cycle + 200;
    register(r);
    drain(1000, "refused read held on cq_");
    if (retry_taken != count0) bench_fail("a reissue for a refused read");
    if (r.cq_status != STATUS_REFUSED) bench_fail("bench: the read on a closed QP was not refused");

    // The gap header of a read that OPEN flushes one to eight cycles later.
    // A tick of 64 keeps the timer quiet until the header has come.
    set_tick(64);
    for (int d = 1; d <= 8; d++) begin
      longint opened;
      open_qp(q, 1, 24'(d * 1000 + 200));
      r = new_read(q, 2, 512, 0);
      register(r);
      p = send(r, 1);
      it = post_open(q, 1, 24'(d * 1000 + 300));
      it.after = p;
      it.delay = d;
      wait_taken(it);
      opened = it.taken_cycle;
      r2 = new_read(q, 1, 256, 0);
      register(r2);
      count0 = retry_taken;
      drain(4000, "gap header across OPEN");
      if (reissues_of(q, r.psn, opened + OPEN_CYCLES) != 0)
        bench_fail($sformatf("a reissue for PSN 0x%06h, whose read OPEN flushed %0d cycles after its header", r.psn, d));
      if (r.cq_status != STATUS_FLUSHED && r.cq_status != STATUS_DONE)
        bench_fail("bench: the read across OPEN finished neither flushed nor done");
      if (r2.cq_status != STATUS_LIMIT || reissues_of(q, r2.psn, opened) != 1)
        bench_fail($sformatf("after OPEN the retry limit of 1 took %0d reissues and status %s, one reissue then the limit expected",
                             reissues_of(q, r2.psn, opened), status_name(r2.cq_status)));
    end

    // a timer probe in flight when OPEN flushes its read
    set_tick(16);
    for (int d = 0; d < 16; d++) begin
      longint opened;
      open_qp(q, 1, 24'(d * 1000 + 400));
      r = new_read(q, 1, 256, 0);
      register(r);
      cycles(18 + 2 * d);
      it = post_open(q, 1, 24'(d * 1000 + 500));
      wait_taken(it);
      opened = it.taken_cycle;
      drain(2000, "timer probe across OPEN");
      if (reissues_of(q, r.psn, opened + OPEN_CYCLES) != 0)
        bench_fail($sformatf("a reissue for PSN 0x%06h offered after the OPEN that flushed its read", r.psn));
    end

    // A read retires while its timer probe is on its way, and a READ of
    // another QP registered at once may take its pool entry. Its last beat
    // leaves hw_ at every fourth cycle around the timer's expiry. A tick of
    // 48 keeps the timer quiet until the response has come.
    set_limit(3);
    set_tick(48);
    for (int d = 0; d < 15; d++) begin
      bit [7:0] other;
      other = fold(8'h43);
      open_qp(8'h09, 1, 24'(d * 64));
      open_qp(other, 1, 24'(d * 64 + 700));
      r = new_read(8'h09, 1, 256, 0);
      register(r);
      hw_low_until = cycle + 100000;
      p = send(r, 0);
      wait_sent(p);
      while (cycle < p.taken_cycle + 92 + 4 * d) @(negedge core_clk);
      hw_low_until = cycle;
      r2 = new_read(other, 2, 512, 0);
      it = post_read(r2);
      wait_taken(it);
      for (int k = 0; k < 2; k++) begin
        rsp_packet_c late;
        late = send(r2, k);
        late.not_before = cycle + 100;
      end
      drain(2000, "probe of a read that retires");
      if (reissues_of(8'h09, r.psn, r.taken_cycle) != 0) bench_fail("a reissue for a read that was complete");
    end
    set_limit(7);
  endtask

  // EVERY QP
  // Every QP of every built slice gets a READ of five packets whose last is
  // lost. The READs are registered 32 cycles apart, and each sends four
  // packets 1.25 timer periods apart, so the timer must be restarted by
  // each to stay quiet. The reissue of the last packet must then come
  // between two and three periods after the fourth, plus the time that
  // the QPs expiring at the same tick wait for each other.
  task automatic sweep_timers();
    int          tick;
    int          count;
    int          gap;
    int          next;
    longint      start;
    read_c       reads[$];
    longint      due[$];
    longint      last_accept[256];
    longint      reissue[256];
    req_item_c   it;
    tick = 1024;
    gap = tick + tick / 4;
    count = 64 * slices;
    set_tick(tick);
    set_limit(7);
    responder_on = 1;
    for (int q = 0; q < count; q++) it = post_open(8'(q), 1, 24'($urandom));
    wait_taken(it, 8000);
    for (int q = 0; q < count; q++) begin
      reads.push_back(new_read(8'(q), 5, 4 * 256 + rnd(1, 256), 0));
      due.push_back(-1);
      last_accept[q] = -1;
      reissue[q] = -1;
    end

    // a READ every 32 cycles, and packets 0 to 3 of each, gap cycles apart
    start = cycle;
    next = 0;
    while (1) begin
      int left;
      if (next < count && cycle >= start + 32 * next) begin
        void'(post_read(reads[next]));
        next++;
      end
      left = count - next;
      foreach (reads[q]) begin
        if (due[q] < 0 && reads[q].taken_cycle >= 0) due[q] = reads[q].taken_cycle + SETTLE;
        if (due[q] >= 0 && reads[q].sent < 4 && cycle >= due[q]) begin
          void'(send(reads[q], reads[q].sent));
          reads[q].sent++;
          due[q] = cycle + gap;
        end
        if (reads[q].sent < 4) left++;
      end
      if (left == 0) break;
      @(negedge core_clk);
    end
    drain(8 * tick + 4000, "a timer on every QP");
    responder_on = 0;

    // the reissue of each read came within its window
    foreach (reads[q]) last_accept[q] = reads[q].accept_cycle[3];
    foreach (retries_seen[i])
      if (retries_seen[i].timer && retries_seen[i].cycle > last_accept[retries_seen[i].qpi] &&
          reissue[retries_seen[i].qpi] < 0)
        reissue[retries_seen[i].qpi] = retries_seen[i].cycle;
    for (int q = 0; q < count; q++) begin
      if (reissue[q] < 0) bench_fail($sformatf("QP 0x%02h: no timer reissue after its last accepted packet", q));
      else if (reissue[q] - last_accept[q] > 3 * tick + 1024)
        bench_fail($sformatf("QP 0x%02h: timer reissue %0d cycles after the last accepted packet, tick %0d",
                             q, reissue[q] - last_accept[q], tick));
    end
    check_counters("a timer on every QP");
  endtask

  // One QP at a time on every slice, with the shortest tick: the reissue
  // comes no sooner than two periods (judged by the model) and no later than
  // three periods and the pipeline after the last accepted packet.
  task automatic timer_window();
    int tick;
    for (int i = 0; i < 8; i++) begin
      bit [7:0]    q;
      read_c       r;
      rsp_packet_c p;
      longint      count0;
      tick = (i % 2 == 0) ? 16 : 48;
      set_tick(tick);
      q = 8'((i % slices) * 64 + 50 + i);
      open_qp(q, 1, 24'($urandom));
      r = new_read(q, 3, 3 * 256, 0);
      register(r);
      p = send_order(r, '{0, 1});
      wait_sent(p);
      count0 = retry_taken;
      wait_retry(count0 + 1, 4 * tick + 100, "timer window");
      if (retries_seen[retries_seen.size() - 1].cycle - p.taken_cycle > 3 * tick + 40)
        bench_fail($sformatf("timer reissue %0d cycles after the last accepted packet, tick %0d",
                             retries_seen[retries_seen.size() - 1].cycle - p.taken_cycle, tick));
      void'(send(r, 2));
      drain(2000, "timer window");
    end
  endtask

  // While a seventeenth READ waits for a read entry, its QP is served first,
  // and the timer of another QP must still expire within its window.
  task automatic timer_beside_held();
    bit [7:0]    q;
    bit [7:0]    other;
    read_c       set[$];
    read_c       held;
    read_c       r;
    rsp_packet_c p;
    req_item_c   it;
    int          tick;
    longint      count0;
    longint      reissued;
    tick = 48;
    q = 8'h2A;
    other = fold(8'h6B);
    set_tick(tick);
    open_qp(q, 1, 24'($urandom));
    open_qp(other, 1, 24'($urandom));
    r = new_read(other, 3, 3 * 256, 0);
    void'(post_read(r));
    for (int i = 0; i < 16; i++) begin
      set.push_back(new_read(q, 4, 4 * 256, 0));
      void'(post_read(set[i]));
    end
    held = new_read(q, 1, 64, 0);
    it = post_read(held);
    wait_taken(it, 1000);
    cycles(int'(SETTLE));

    // the other QP loses its last packet; q gets a packet every 24 cycles,
    // which keeps its timer from expiring, but not the last of its oldest read
    p = send_order(r, '{0, 1});
    wait_sent(p);
    count0 = retry_taken;
    reissued = -1;
    for (int i = 0; i < 16 * 4; i++) begin
      if (i == 3) continue;
      void'(send(set[i / 4], i % 4));
      cycles(24);
      if (reissued < 0 && retry_taken > count0) begin
        retry_c t;
        t = retries_seen[retries_seen.size() - 1];
        if (t.qpi != other || !t.timer) bench_fail($sformatf("reissue %s while a READ was held", t.text()));
        reissued = t.cycle;
        void'(send(r, 2));
      end
    end
    if (held.free_cycle >= 0) bench_fail("bench: the seventeenth READ found a read entry before its QP's oldest read was sent");
    if (reissued < 0 || reissued - p.taken_cycle > 3 * tick + 40)
      bench_fail($sformatf("timer of QP 0x%02h: no reissue within %0d cycles of its last accepted packet while a READ of QP 0x%02h was held",
                           other, 3 * tick + 40, q));
    void'(send(set[0], 3));
    void'(send(held, 0));
    drain(4000, "timer beside a held READ");
  endtask

  // RULES FROM THE PROTOCOL MODEL
  // Counterexample 10: READs A and B of two packets at the limit of one, with
  // retry_ stalled while the second packets of both come first. Both gap
  // requests must be sent after the release, and the QP stays open, so the
  // first packets finish both reads done.
  task automatic cex_reordered_gaps();
    read_c       a;
    read_c       b;
    longint      count0;
    if (m.timer_tick < 1000) set_tick(1000);
    set_limit(1);
    open_qp(8'h1B, 1, 24'hAB0000);
    a = new_read(8'h1B, 2, 512, 0);
    b = new_read(8'h1B, 2, 512, 0);
    void'(post_read(a));
    register(b);
    cycles(int'(SETTLE));
    count0 = retry_taken;
    retry_low_until = cycle + 1000000;
    void'(send(a, 1));
    void'(send(b, 1));
    wait_written(b, 256, 400, "counterexample 10, second packets");
    cycles(40);
    retry_low_until = cycle;
    wait_retry(count0 + 2, 400, "counterexample 10, two gap requests at the limit of 1");
    expect_request(b, 0, 1, "counterexample 10, B's gap");
    if (retries_seen[retries_seen.size() - 2].psn != a.psn)
      bench_fail($sformatf("counterexample 10: reissue %s, expected A's gap", retries_seen[retries_seen.size() - 2].text()));
    cycles(40);
    if (a.cq_seen || b.cq_seen) bench_fail("counterexample 10: two gap requests closed the QP at the limit of 1");
    void'(send(a, 0));
    void'(send(b, 0));
    expect_done(a, 400, "counterexample 10, A");
    expect_done(b, 400, "counterexample 10, B");
    drain(2000, "counterexample 10");
    if (retry_taken - count0 != 2)
      bench_fail($sformatf("counterexample 10: %0d reissues, 2 expected", retry_taken - count0));
  endtask

  // RETRY
  task automatic wait_retry(longint count, int limit, string what);
    int n;
    n = 0;
    while (retry_taken < count) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("%s: no reissue within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_offer(int limit, string what);
    int n;
    n = 0;
    while (retry_valid !== 1'b1) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("%s: nothing offered on retry_ within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_written(read_c r, longint bytes, int limit, string what);
    int n;
    n = 0;
    while (r.bytes_taken < bytes) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("%s: %0d of %0d bytes of %s written after %0d cycles", what, r.bytes_taken, bytes, r.name(), limit));
    end
  endtask

  // On every built QP in turn, a READ whose packets are all lost, and which is
  // the last one registered, so that the input register still holds its QP, is
  // closed by its timer at a limit of 1.
  task automatic limit_behind_registration();
    set_limit(1);
    set_tick(16);
    for (int s = 0; s < slices; s++)
      for (int row = 0; row < 64; row++) begin
        bit [7:0] q;
        read_c    r;
        longint   start;
        q = 8'(s * 64 + row);
        open_qp(q, 1, 24'($urandom));
        r = new_read(q, 2, 512, 0);
        register(r);
        start = cycle;
        while (!r.cq_seen) begin
          @(negedge core_clk);
          if (cycle > start + 2000)
            bench_fail($sformatf("limit behind a registration: %s not closed 2000 cycles after it was taken", r.name()));
        end
        if (r.cq_status != STATUS_LIMIT)
          bench_fail($sformatf("limit behind a registration: %s finished as %s; the limit expected",
                               r.name(), status_name(r.cq_status)));
      end
    drain(2000, "limit behind a registration");
    check_counters("limit behind a registration");
  endtask

  task automatic test_retry();
    int          tick;
    read_c       r;
    read_c       r2;
    rsp_packet_c p;
    longint      since;
    longint      count0;
    watchdog = cycle + 80000 + 10000 * slices;
    all_ready();
    cex_finished_reads();
    sweep_timers();
    timer_window();
    timer_beside_held();
    limit_behind_registration();
    tick = 32;
    set_tick(tick);
    set_limit(3);
    open_qp(8'h11, 2, 24'h001000);

    // the last packet lost: the timer asks for it
    r = new_read(8'h11, 4, rand_length(8'h11, 4, 1), 7);
    register(r);
    p = send_order(r, '{0, 1, 2});
    wait_sent(p);
    since = p.taken_cycle;
    count0 = retry_taken;
    wait_retry(count0 + 1, 4 * tick + 100, "lost last packet");
    if (retries_seen[retries_seen.size() - 1].cycle - since > 3 * tick + 40)
      bench_fail($sformatf("timer reissue %0d cycles after the last accepted packet, tick %0d",
                           retries_seen[retries_seen.size() - 1].cycle - since, tick));
    void'(send(r, 3));
    drain(2000, "lost last packet");

    // a reissued response lost as well
    r = new_read(8'h11, 4, rand_length(8'h11, 4, 1), 0);
    register(r);
    void'(send_order(r, '{0, 1}));
    count0 = retry_taken;
    wait_retry(count0 + 1, 4 * tick + 100, "lost packets");
    void'(send(r, 2));
    wait_retry(count0 + 2, 4 * tick + 100, "lost reissue");
    void'(send(r, 3));
    drain(2000, "lost reissue");

    // lost again and again up to the retry limit of three
    r = new_read(8'h11, 4, rand_length(8'h11, 4, 1), 0);
    r2 = new_read(8'h11, 2, rand_length(8'h11, 2, 1), 0);
    void'(post_read(r));
    register(r2);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 2}));
    send_all(r2);
    drain(20 * tick + 2000, "retry limit by timer");
    if (retry_taken - count0 != 3) bench_fail($sformatf("%0d reissues before the retry limit of 3", retry_taken - count0));
    if (m.closures == 0) bench_fail("bench: the retry limit was not reached");
    cycles(int'(RACE_CYCLES));
    p = send(r, 3);
    expect_class(p, CLASS_REFUSED, "a packet of a QP closed by the retry limit");
    r = new_read(8'h11, 1, 64, 0);
    register(r);
    drain(2000, "READ on a closed QP");
    open_qp(8'h11, 2, 24'h002000);
    r = simple_read(8'h11, 3);
    register(r);
    send_all(r);
    drain(2000, "QP opened again");

    // Gap requests pile up behind a stalled retry_ at the limit of one. The
    // first is made and waits on the port, then packets 4 and 6 push two more,
    // which fill the queue of three. Gap requests neither count nor meet the
    // limit, so all three are sent after the release and the QP stays open.
    // The timer then sends one request and closes the QP at the next. A tick
    // of 1,000 keeps the timer quiet until the gaps are sent.
    set_tick(1000);
    set_limit(1);
    open_qp(8'h12, 1, 24'hABC000);
    r = new_read(8'h12, 16, 16 * 256, 0);
    r2 = new_read(8'h12, 2, 300, 0);
    void'(post_read(r));
    register(r2);
    cycles(int'(SETTLE));
    count0 = retry_taken;
    retry_low_until = cycle + 1000000;
    void'(send_order(r, '{0, 2}));
    wait_offer(400, "a gap request behind a stalled retry_");
    void'(send_order(r, '{4, 6}));
    wait_written(r, 4 * 256, 400, "packets whose requests fit the queue of three");
    cycles(40);
    retry_low_until = cycle;
    wait_retry(count0 + 3, 400, "three gap requests queued at the limit of 1");
    cycles(40);
    if (r.cq_seen || r2.cq_seen)
      bench_fail("three gap requests queued at the limit of 1 closed the QP");
    drain(8 * 1000 + 2000, "retry limit by the timer after gaps");
    if (retry_taken - count0 != 4 || r.cq_status != STATUS_LIMIT || r2.cq_status != STATUS_LIMIT)
      bench_fail($sformatf("three gap requests and the timer at the limit of 1: %0d sent, reads finished as %s and %s; 4 and the limit expected",
                           retry_taken - count0, status_name(r.cq_status), status_name(r2.cq_status)));
    cycles(int'(RACE_CYCLES));
    p = send(r, 8);
    expect_class(p, CLASS_REFUSED, "a packet of a QP closed by the timer after gap requests");
    drain(2000, "QP closed after gap requests");

    cex_reordered_gaps();
    set_tick(tick);

    // a READ of the QP registered between two timer requests keeps the count,
    // so the limit of two closes the QP at the third
    set_limit(2);
    open_qp(8'h1A, 1, 24'hABE000);
    r = new_read(8'h1A, 4, 4 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 2}));
    wait_retry(count0 + 1, 4 * tick + 200, "a timer request before a READ");
    r2 = new_read(8'h1A, 2, 300, 0);
    register(r2);
    drain(20 * tick + 2000, "retry limit across a READ");
    if (retry_taken - count0 != 2)
      bench_fail($sformatf("%0d timer reissues before the retry limit of 2 with a READ registered between them", retry_taken - count0));
    if (r.cq_status != STATUS_LIMIT || r2.cq_status != STATUS_LIMIT)
      bench_fail($sformatf("reads of a QP closed at the limit after a READ finished as %s and %s",
                           status_name(r.cq_status), status_name(r2.cq_status)));

    // the limit of seven reached by the timer
    set_limit(7);
    open_qp(8'h19, 1, 24'hABD000);
    r = new_read(8'h19, 4, 4 * 256, 0);
    r2 = new_read(8'h19, 1, 200, 0);
    void'(post_read(r));
    register(r2);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 2}));
    drain(40 * tick + 4000, "retry limit of seven by the timer");
    if (retry_taken - count0 != 7) bench_fail($sformatf("%0d timer reissues before the retry limit of 7", retry_taken - count0));
    if (r.cq_status != STATUS_LIMIT || r2.cq_status != STATUS_LIMIT)
      bench_fail("reads of a QP closed at the retry limit of 7 not finished at the limit");
    cycles(int'(RACE_CYCLES));
    p = send(r2, 0);
    expect_class(p, CLASS_REFUSED, "a packet of a QP closed at the retry limit of 7");
    drain(2000, "QP closed at the retry limit of 7");

    // a retry limit of zero sends nothing
    set_limit(0);
    open_qp(8'h13, 1, 24'h000040);
    r = new_read(8'h13, 4, 4 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 2}));
    drain(4000, "retry limit of zero");
    if (retry_taken != count0) bench_fail("a reissue with a retry limit of zero");

    // At the limit of one, a timer request leaves no room for another after a
    // duplicate, and room for one after an accepted packet or an OPEN.
    set_limit(1);
    open_qp(8'h14, 1, 24'h000200);
    r = new_read(8'h14, 4, 4 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 2}));
    wait_retry(count0 + 1, 4 * tick + 200, "a timer request before a duplicate");
    void'(send(r, 0));
    drain(20 * tick + 2000, "a duplicate after a timer request");
    if (retry_taken != count0 + 1 || r.cq_status != STATUS_LIMIT)
      bench_fail($sformatf("after a timer request and a duplicate at the limit of 1: %0d more sent, read finished as %s; none and the limit expected",
                           retry_taken - count0 - 1, status_name(r.cq_status)));
    open_qp(8'h14, 1, 24'h000300);
    r = new_read(8'h14, 4, 4 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1}));
    wait_retry(count0 + 1, 4 * tick + 200, "a timer request before an accepted packet");
    expect_request(r, 2, 2, "a timer request before an accepted packet");
    void'(send(r, 2));
    drain(20 * tick + 2000, "the timer after an accepted packet");
    if (retry_taken != count0 + 2 || r.cq_status != STATUS_LIMIT)
      bench_fail($sformatf("after a timer request and an accepted packet at the limit of 1: %0d more sent, read finished as %s; one and the limit expected",
                           retry_taken - count0 - 1, status_name(r.cq_status)));
    open_qp(8'h14, 1, 24'h000400);
    r = new_read(8'h14, 4, 4 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1}));
    wait_retry(count0 + 1, 4 * tick + 200, "a timer request before OPEN");
    open_qp(8'h14, 1, 24'h000500);
    r = new_read(8'h14, 2, 512, 0);
    register(r);
    count0 = retry_taken;
    drain(20 * tick + 2000, "the timer after OPEN");
    if (retry_taken != count0 + 1 || r.cq_status != STATUS_LIMIT)
      bench_fail($sformatf("after a timer request and an OPEN at the limit of 1: %0d timer requests sent, read finished as %s; one and the limit expected",
                           retry_taken - count0, status_name(r.cq_status)));

    // accepted data stuck on hw_ while OPEN flushes the read
    set_limit(7);
    set_tick(2000);
    open_qp(8'h15, 3, 24'h000500);
    r = new_read(8'h15, 4, 4 * 1024, 0);
    register(r);
    hw_low_until = cycle + 100000;
    p = send_order(r, '{0, 1});
    wait_sent(p);
    cycles(60);
    open_qp(8'h15, 3, 24'h000600);
    cycles(600);
    if (r.cq_seen) bench_fail("flushed completion offered while its accepted data waits");
    hw_low_until = cycle;
    drain(4000, "flush with data waiting");

    // the same with the retry limit reached by the timer, and by a gap
    set_tick(tick);
    set_limit(0);
    open_qp(8'h16, 3, 24'h000700);
    r = new_read(8'h16, 4, 4 * 1024, 0);
    register(r);
    hw_low_until = cycle + 100000;
    void'(send_order(r, '{0, 1}));
    cycles(6 * tick + 200);
    if (r.cq_seen) bench_fail("retry-limit completion offered while its accepted data waits");
    hw_low_until = cycle;
    drain(4000, "timer limit with data waiting");
    open_qp(8'h16, 3, 24'h000800);
    r = new_read(8'h16, 4, 4 * 1024, 0);
    register(r);
    hw_low_until = cycle + 100000;
    void'(send_order(r, '{0, 2}));
    cycles(400);
    if (r.cq_seen) bench_fail("retry-limit completion offered while its accepted data waits");
    hw_low_until = cycle;
    drain(4000, "gap limit with data waiting");

    // a complete oldest read held on hw_ blocks the timer's probe
    set_limit(7);
    open_qp(8'h17, 1, 24'h000900);
    r = new_read(8'h17, 2, 512, 0);
    r2 = new_read(8'h17, 4, 4 * 256, 0);
    void'(post_read(r));
    register(r2);
    hw_low_until = cycle + 100000;
    send_all(r);
    void'(send_order(r2, '{0, 1, 2}));
    cycles(8 * tick);
    hw_low_until = cycle;
    count0 = retry_taken;
    wait_retry(count0 + 1, 4 * tick + 200, "timer after the oldest read finished");
    void'(send(r2, 3));
    drain(4000, "timer behind a complete read");

    // several reads missing packets, answered by the responder
    responder_on = 1;
    open_qp(8'h18, 2, 24'h000A00);
    for (int i = 0; i < 4; i++) begin
      r = new_read(8'h18, 6, rand_length(8'h18, 6, 1), rnd(0, 127));
      register(r);
      for (int k = 0; k < 6; k++)
        if (k != (i + 1) % 6) void'(send(r, k));
    end
    drain(40 * tick + 4000, "reissues answered");
    responder_on = 0;
    check_counters("retry");
  endtask

  // EVERY ROW
  // Round i works on three rows of every built slice at once. Row i+2 opens
  // and sees a stray header before any READ, row i+1 reads into entry 0, and
  // row i opens again at an earlier PSN. That row's first header then lies
  // far behind the expected PSN of context A, so only the OPEN's PSN gives
  // the gap that the model expects. No OPEN of the slice comes between it
  // and that header. Late packets of the finished reads must be strays.
  task automatic sweep_rows();
    bit [23:0]   base[256];
    read_c       first[256];
    read_c       second[256];
    req_item_c   it;
    rsp_packet_c p;
    for (int i = -2; i < 65; i++) begin
      for (int s = 0; s < slices; s++) begin
        bit [7:0] q;
        if (i + 2 < 64) begin
          q = 8'(s * 64 + i + 2);
          base[q] = 24'(rnd(24'h100000, 24'h7FFFFF));
          it = post_open(q, 1, base[q]);
        end
        if (i + 1 >= 0 && i + 1 < 64) begin
          q = 8'(s * 64 + i + 1);
          first[q] = new_read(q, 4, 4 * 256, rnd(0, 127));
          it = post_read(first[q]);
        end
        if (i >= 0 && i < 64) begin
          q = 8'(s * 64 + i);
          it = post_open(q, 1, base[q] - 24'd1000);
          second[q] = new_read(q, 3, 2 * 256 + rnd(1, 256), rnd(0, 127));
          it = post_read(second[q]);
        end
      end
      wait_taken(it, 4000);
      for (int s = 0; s < slices; s++) begin
        bit [7:0] q;
        if (i + 2 < 64) begin
          q = 8'(s * 64 + i + 2);
          p = send_raw(q, 24'h000010, OP_ONLY, 1'b0, 64);
          p.not_before = cycle + RACE_CYCLES;
        end
      end
      for (int s = 0; s < slices; s++) begin
        bit [7:0] q;
        if (i + 1 >= 0 && i + 1 < 64) send_all(first[8'(s * 64 + i + 1)]);
        if (i >= 0 && i < 64) begin
          q = 8'(s * 64 + i);
          void'(send_order(second[q], '{2, 0, 1}));
          p = send(first[q], 1);
          p.rd = null;
        end
        if (i - 1 >= 0 && i - 1 < 64) begin
          p = send(second[8'(s * 64 + i - 1)], 0);
          p.rd = null;
        end
      end
      drain(6000, "every row");
    end
    check_counters("every row");
  endtask

  // While the walk retires complete reads of one QP one by one, an OPEN of
  // that QP comes at each offset, or other QPs of its slice register and
  // open, so that their row reads replace the walk's copy of the row.
  task automatic open_in_walk();
    read_c set[$];
    for (int d = 0; d < 24; d++) begin
      bit [7:0]  q;
      req_item_c it;
      q = 8'((d % slices) * 64 + 40);
      open_qp(q, 1, 24'($urandom));
      set.delete();
      for (int i = 0; i < 12; i++) begin
        set.push_back(new_read(q, 1, rnd(1, 128), 0));
        it = post_read(set[i]);
      end
      wait_taken(it);
      cq_pct = (d % 3 == 0) ? 50 : 100;
      foreach (set[i]) void'(send(set[i], 0));
      while (!set[0].cq_seen) @(negedge core_clk);
      if (d < 16) begin
        cycles(d * 3);
        open_qp(q, 1, 24'($urandom));
      end else begin
        cycles(d - 16);
        for (int i = 1; i <= 3; i++) begin
          read_c other;
          void'(post_open(q + 8'(i), 1, 24'($urandom)));
          other = new_read(q + 8'(i), 1, rnd(1, 128), 0);
          void'(post_read(other));
          void'(send(other, 0));
        end
      end
      drain(4000, "a walk beside row reads");
      cq_pct = 100;
    end
  endtask

  // FLUSHED READS STILL IN THEIR RINGS
  // Two reads of the blocker QP hold cq_ and ack_, the first as a held offer and the
  // second in the retirement stage, so the walk retires nothing and every flushed read
  // keeps its ring entry and pool entry. A late packet of such a read must then be a
  // stray, found only because OPEN cleared the row's valid bits. Row 63 of slice 0
  // holds the blocker, so at one slice a second pass moves it to row 0.
  task automatic flushed_in_ring(bit [7:0] blocker);
    read_c       set[$];
    read_c       hold[2];
    rsp_packet_c late[$];
    req_item_c   it;
    longint      opened;
    open_qp(blocker, 1, 24'($urandom));
    foreach (hold[i]) begin
      hold[i] = new_read(blocker, 1, rnd(1, 256), 0);
      void'(post_read(hold[i]));
    end
    for (int s = 0; s < slices; s++)
      for (int row = 0; row < 64; row++) begin
        bit [7:0] q;
        read_c    r;
        q = 8'(s * 64 + row);
        if (q == blocker) continue;
        void'(post_open(q, 1, 24'($urandom)));
        r = new_read(q, 2, 2 * 256, rnd(0, 127));
        it = post_read(r);
        set.push_back(r);
      end
    wait_taken(it, 8000);
    cycles(int'(SETTLE));

    // blocker offer held, then every other QP opened again
    cq_low_until = cycle + 1000000;
    ack_low_until = cycle + 1000000;
    foreach (hold[i]) send_all(hold[i]);
    while (!hold[0].cq_seen || hold[1].data_cycle < 0) @(negedge core_clk);
    cycles(40);
    foreach (set[i]) it = post_open(set[i].qpi, 1, set[i].psn + 24'd4096);
    wait_taken(it, 8000);
    opened = cycle;

    // one packet of each flushed read, after the race window of the OPEN
    foreach (set[i]) begin
      rsp_packet_c p;
      p = send(set[i], i % 2);
      p.rd = null;
      p.not_before = opened + RACE_CYCLES;
      late.push_back(p);
    end
    foreach (late[i]) expect_class(late[i], CLASS_STRAY, "a packet of a flushed read still in its ring");
    cycles(40);
    foreach (set[i])
      if (set[i].cq_seen) bench_fail($sformatf("%s offered while the blocker's completion was held", set[i].name()));

    cq_low_until = cycle;
    ack_low_until = cycle;
    drain(20000, "flushed reads behind a held offer");
    foreach (set[i])
      if (set[i].cq_status != STATUS_FLUSHED || set[i].bytes_taken != 0)
        bench_fail($sformatf("%s flushed in its ring completed as %s with %0d bytes written",
                             set[i].name(), status_name(set[i].cq_status), set[i].bytes_taken));
  endtask

  // FLUSH
  task automatic test_flush();
    read_c       r;
    read_c       set[$];
    rsp_packet_c p;
    req_item_c   it;
    watchdog = cycle + 60000 + 20000 * slices;
    all_ready();
    set_tick(32'hFFFF);
    sweep_rows();
    open_in_walk();

    // OPEN with reads outstanding in every state
    open_qp(8'h21, 1, 24'h010000);
    for (int i = 0; i < 5; i++) begin
      set.push_back(new_read(8'h21, 4, rand_length(8'h21, 4, 1), rnd(0, 127)));
      it = post_read(set[i]);
    end
    wait_taken(it);
    void'(send_order(set[0], '{0, 1, 3}));
    send_all(set[1]);
    void'(send_order(set[2], '{0}));
    void'(send_order(set[4], '{0, 1, 2}));
    drain_sent(4000);
    cycles(int'(RACE_CYCLES));
    open_qp(8'h21, 1, 24'h020000);
    drain(4000, "OPEN with reads outstanding");
    r = simple_read(8'h21, 4);
    register(r);
    send_all(r);
    drain(4000, "read after OPEN");

    // On every row, OPEN to an earlier PSN behind a one-beat packet of the QP,
    // with nothing on rsp_ since, so that rsp_tuser still names the QP's row
    // while the OPEN's fresh bit waits for the first header. The first header
    // must take the OPEN's PSN: the second packet is lost, and the third asks
    // for it at once.
    for (int row = 0; row < 64; row++) begin
      bit [7:0] q;
      int       seen;
      longint   sent;
      q = 8'(row);
      open_qp(q, 1, 24'h030000);
      r = new_read(q, 1, rnd(1, 128), 0);
      register(r);
      send_all(r);
      drain(4000, "one-beat read before OPEN");
      open_qp(q, 1, 24'h02FF00);
      cycles(8);
      r = new_read(q, 3, 3 * 256, 0);
      register(r);
      seen = retries_seen.size();
      void'(send_order(r, '{0, 2}));
      drain_sent(2000);
      sent = cycle;
      while (!(retries_seen.size() > seen && retries_seen[retries_seen.size() - 1].qpi == q &&
               retries_seen[retries_seen.size() - 1].psn == r.psn_of(1))) begin
        @(negedge core_clk);
        if (cycle > sent + 200)
          bench_fail($sformatf("OPEN behind a one-beat packet of QP 0x%02h: no request for the lost packet 200 cycles after the one past it", q));
      end
      void'(send(r, 1));
      drain(4000, "read after OPEN behind a one-beat packet");
    end

    // OPEN while headers of the QP are in flight, at every offset
    for (int d = 0; d < 12; d++) begin
      open_qp(8'h22, 1, 24'h100000 + 24'(d * 256));
      r = new_read(8'h22, 16, 16 * 256, 0);
      register(r);
      send_all(r);
      p = rsp_queue[5];
      wait_sent(p);
      cycles(d);
      it = post_open(8'h22, 1, 24'h100000 + 24'(d * 256) + 24'd128);
      drain(6000, "OPEN with headers in flight");
      r = simple_read(8'h22, 3);
      register(r);
      send_all(r);
      drain(4000, "read after OPEN in flight");
    end

    // hw_tready low for 1,000 cycles around the end of a read
    open_qp(8'h23, 5, 24'h030000);
    for (int pass = 0; pass < 3; pass++) begin
      r = new_read(8'h23, 4, rand_length(8'h23, 4, 1), pass * 40);
      register(r);
      send_all(r);
      p = rsp_queue[pass];
      wait_sent(p);
      hw_low_until = cycle + 1000;
      drain(4000, "host write held at the end of a read");
    end

    // READ straight after OPEN, OPEN twice, and a new PMTU
    void'(post_open(8'h24, 1, 24'h040000));
    r = new_read(8'h24, 3, rand_length(8'h24, 3, 1), 0);
    void'(post_read(r));
    send_all(r);
    drain(4000, "READ behind OPEN");
    void'(post_open(8'h24, 2, 24'h050000));
    void'(post_open(8'h24, 5, 24'h060000));
    r = new_read(8'h24, 3, rand_length(8'h24, 3, 1), 33);
    void'(post_read(r));
    send_all(r);
    drain(4000, "two OPENs and a new PMTU");

    // a flushed read's packet arriving long after
    p = packet(set[4], 3);
    rsp_queue.push_back(p);
    expect_class(p, CLASS_STRAY, "a packet of a flushed read");
    drain(4000, "late packet");
    flushed_in_ring(8'h3F);
    if (slices == 1) flushed_in_ring(8'h00);
    check_counters("flush");
    rows_from_reset();
  endtask

  // Every row starts from the cleared context. A READ of the closed QP is
  // refused and must leave the ring empty for the reads after the OPEN. A
  // late packet of a retired read is sent once no race is left, so it must
  // be a stray.
  task automatic rows_from_reset();
    read_c       set[$];
    rsp_packet_c p;
    req_item_c   it;
    core_reset(40.0 + rnd(0, 20000) / 1000.0);
    wait_core_ready();
    set_tick(32'hFFFF);
    for (int s = 0; s < slices; s++) begin
      set.delete();
      for (int row = 0; row < 64; row++) begin
        bit [7:0] q;
        q = 8'(s * 64 + row);
        it = post_read(new_read(q, 1, rnd(1, 128), 0));
      end
      drain(4000, "READs of closed QPs");
      for (int row = 0; row < 64; row++) begin
        bit [7:0] q;
        q = 8'(s * 64 + row);
        void'(post_open(q, 1, 24'($urandom)));
        for (int j = 0; j < 2; j++) begin
          set.push_back(new_read(q, 2, rand_length(q, 2, 1), rnd(0, 127)));
          it = post_read(set[set.size() - 1]);
        end
      end
      wait_taken(it, 4000);
      cycles(int'(SETTLE));
      foreach (set[i]) send_all(set[i]);
      drain(8000, "two reads on every row");
      cycles(int'(RACE_CYCLES) + 16);
      foreach (set[i]) begin
        p = send(set[i], rnd(0, 1));
        p.rd = null;
      end
      drain(4000, "late packets on every row");
      check_pool_free(512);
    end
    check_counters("rows from reset");
  endtask

  task automatic drain_sent(int limit);
    int n;
    n = 0;
    while (rsp_queue.size() > 0 || rsp_cur != null) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail("bench: packets not sent");
    end
  endtask

  // RULES FROM THE PROTOCOL MODEL
  // With one pool entry free, a duplicate of a finished one-packet read is
  // taken around the cycle in which its completion is offered, while the
  // next READ takes that entry at once. The duplicate must be dropped and
  // the new read must wait for its own packet.
  task automatic cex_duplicate_on_reuse(bit [7:0] qps[$], bit [7:0] q);
    read_c       reads[$];
    read_c       freed;
    longint      latency;
    fill_pool(qps, reads);
    freed = reads[0];
    send_all(freed);
    freed.sent = freed.npkts;
    while (!freed.cq_seen) @(negedge core_clk);
    open_qp(q, 1, 24'($urandom));
    latency = -1;
    for (int d = -4; d <= 3; d++) begin
      read_c       r1;
      read_c       r2;
      rsp_packet_c h;
      rsp_packet_c dup;
      rsp_packet_c p;
      req_item_c   it;
      r1 = new_read(q, 1, rnd(1, 128), 0);
      register(r1);
      h = send(r1, 0);
      if (latency >= 0) begin
        dup = packet(r1, 0);
        dup.rd = null;
        dup.after = h;
        dup.delay = int'(latency) + d;
        rsp_queue.push_back(dup);
      end
      r2 = new_read(q, 1, rnd(1, 128), 0);
      it = post_read(r2);
      wait_taken(it);
      while (!r1.cq_seen) @(negedge core_clk);
      if (latency < 0) latency = r1.offer_cycle - h.taken_cycle;
      p = send(r2, 0);
      p.not_before = cycle + 100;
      drain_sent(2000);
      while (!r2.cq_taken) @(negedge core_clk);
      if (r2.cq_status != STATUS_DONE || r2.offer_cycle < p.taken_cycle)
        bench_fail("a READ that took a freed entry finished before its own packet");
    end
    foreach (reads[i]) if (reads[i].sent == 0) send_all(reads[i]);
    drain(40000, "duplicate on a reused entry");
    check_pool_free(512);
  endtask

  // A registration whose descriptor write may meet the descriptor read of a
  // retirement: the READ is taken at each cycle around the completion of
  // the read before it on the same QP.
  task automatic cex_descriptor_slot(bit [7:0] q);
    longint latency;
    open_qp(q, 1, 24'($urandom));
    latency = -1;
    for (int d = -10; d <= 4; d++) begin
      read_c       r1;
      read_c       r2;
      rsp_packet_c h;
      req_item_c   it;
      r1 = new_read(q, 1, rnd(1, 128), 0);
      register(r1);
      h = send(r1, 0);
      r2 = new_read(q, 1, rnd(1, 128), 0);
      it = post_read(r2);
      if (latency >= 0) begin
        it.after = h;
        it.delay = int'(latency) + d;
      end
      wait_taken(it);
      while (!r1.cq_seen) @(negedge core_clk);
      if (latency < 0) latency = r1.offer_cycle - h.taken_cycle;
      void'(send(r2, 0));
      drain(2000, "registration beside a retirement's descriptor read");
    end
  endtask

  // POOL
  task automatic fill_pool(bit [7:0] qps[$], ref read_c reads[$]);
    req_item_c it;
    reads.delete();
    for (int j = 0; j < 16; j++)
      foreach (qps[i]) begin
        read_c r;
        r = new_read(qps[i], 2, rand_length(qps[i], 2, 1), rnd(0, 127));
        it = post_read(r);
        reads.push_back(r);
      end
    wait_taken(it, 20000);
    cycles(20);
    check_pool_free(0);
  endtask

  task automatic test_pool();
    bit [7:0]    qps[$];
    read_c       reads[$];
    read_c       extra;
    read_c       c;
    read_c       waiting[$];
    rsp_packet_c p;
    rsp_packet_c last;
    req_item_c   it;
    bit [7:0]    extra_qps[3];
    watchdog = cycle + 120000;
    all_ready();
    set_tick(32'hFFFF);
    spread_qps(qps, 32, 16);
    // Rows 2, 5 and 8 lie outside the spread at every slice count. Each is
    // set alone because the simulator gives every element but the first of
    // an assignment pattern of fold() calls as 0.
    extra_qps[0] = fold(8'h42);
    extra_qps[1] = fold(8'h45);
    extra_qps[2] = fold(8'h48);
    foreach (extra_qps[i])
      if (extra_qps[i] inside {qps} || extra_qps[i] == extra_qps[(i + 1) % 3])
        bench_fail($sformatf("bench: extra QP 0x%02h is not a row of its own", extra_qps[i]));

    // windows and rows left dirty by a core reset
    for (int i = 0; i < 16; i++) void'(post_open(qps[i], 2, 24'($urandom)));
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 16; i++) begin
        read_c r;
        r = new_read(qps[i], 8, 8 * 512, 0);
        it = post_read(r);
        reads.push_back(r);
      end
    wait_taken(it, 4000);
    foreach (reads[i]) void'(send_order(reads[i], '{0, 1, 2, 3, 4, 5}));
    drain_sent(20000);
    cycles(100);
    core_reset(40.0 + rnd(0, 30000) / 1000.0);
    wait_core_ready();

    // the first reads on many pool entries after the reset
    set_tick(32'hFFFF);
    for (int i = 0; i < 16; i++) void'(post_open(qps[i], 2, 24'($urandom)));
    reads.delete();
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 16; i++) begin
        read_c r;
        r = new_read(qps[i], 8, 8 * 512, 0);
        it = post_read(r);
        reads.push_back(r);
      end
    wait_taken(it, 4000);
    for (int k = 0; k < 8; k++)
      foreach (reads[i]) void'(send(reads[i], k));
    drain(40000, "first reads after reset");
    check_pool_free(512);
    check_counters("pool after reset");

    // With every entry in use, each read retires while a duplicate of its
    // last packet chases the registration that takes its pool entry at once.
    open_all(qps, 1);
    void'(post_open(extra_qps[0], 1, 24'h777000));
    void'(post_open(extra_qps[1], 1, 24'h888000));
    open_qp(extra_qps[2], 1, 24'h999000);
    fill_pool(qps, reads);
    for (int j = 0; j < 24; j++) begin
      read_c r;
      r = reads[j];
      void'(send(r, 0));
      last = send(r, 1);
      wait_sent(last);
      p = packet(r, 1);
      p.not_before = cycle + longint'(j) % 16;
      rsp_queue.push_back(p);
      while (!r.cq_seen) @(negedge core_clk);
      extra = new_read(extra_qps[j % 3], 2, rnd(257, 512), rnd(0, 127));
      void'(post_read(extra));
      waiting.push_back(extra);
      drain_sent(2000);
    end
    for (int j = 24; j < reads.size(); j++) send_all(reads[j]);
    foreach (waiting[i]) send_all(waiting[i]);
    drain(40000, "pool full");
    check_pool_free(512);
    check_counters("pool full");

    // No READ is taken on a full pool. Each waits for the next free entry.
    fill_pool(qps, reads);
    extra = new_read(extra_qps[0], 2, 400, 0);
    void'(post_read(extra));
    c = new_read(extra_qps[1], 2, 300, 0);
    void'(post_read(c));
    cycles(300);
    if (extra.taken_cycle >= 0) bench_fail("a READ taken on a full pool");
    for (int j = 0; j < 2; j++) begin
      read_c  freed;
      read_c  next;
      longint offered;
      freed = reads[rnd(0, qps.size() - 1)];
      while (freed.sent == freed.npkts) freed = reads[rnd(0, qps.size() - 1)];
      next = (j == 0) ? extra : c;
      send_all(freed);
      freed.sent = freed.npkts;
      while (!freed.cq_seen) @(negedge core_clk);
      offered = cycle;
      while (next.taken_cycle < 0) begin
        @(negedge core_clk);
        if (cycle > offered + 200) bench_fail("a READ not taken 200 cycles after a pool entry was freed");
      end
      cycles(20);
      if (j == 0 && c.taken_cycle >= 0) bench_fail("a READ taken on a full pool");
      check_pool_free(0);
    end
    foreach (reads[i]) if (reads[i].sent == 0) send_all(reads[i]);
    send_all(extra);
    send_all(c);
    drain(40000, "READs behind a full pool");
    check_pool_free(512);
    check_counters("pool");

    for (int order = 0; order < 3; order++) stalled_full_pool(qps, extra_qps, order);
    cex_duplicate_on_reuse(qps, extra_qps[2]);
    cex_descriptor_slot(extra_qps[1]);
    check_counters("pool, model cases");
    retire_pairs(qps, extra_qps);
    check_counters("pool, reads retired in pairs");

    // every pool entry holds a read whose second packet comes first, and every
    // first packet comes after all second ones, so that each finds its window in
    // the memory and not forwarded from the header before it
    watchdog = cycle + 60000;
    fill_pool(qps, reads);
    foreach (reads[i]) void'(send(reads[i], 1));
    foreach (reads[i]) void'(send(reads[i], 0));
    drain(40000, "second packet first on every pool entry");
    check_pool_free(512);
    check_counters("pool, second packet first");
  endtask

  // FULL POOL BEHIND STALLED COMPLETIONS
  // Every read finishes while cq_ and ack_ are held low for 2,000 cycles.
  // The first completion frees the entry of the first waiting READ, and one
  // more finished read frees its entry before its offer. The ports are then
  // released cq_ first, ack_ first or together.
  task automatic stalled_full_pool(bit [7:0] qps[$], bit [7:0] extra_qps[3], int order);
    read_c     reads[$];
    read_c     waiting[3];
    req_item_c it;
    longint    start;
    longint    cq_free;
    longint    ack_free;
    longint    released;
    longint    offers[$];
    string     how;
    how = (order == 0) ? "cq_ first" : ((order == 1) ? "ack_ first" : "together");
    for (int j = 0; j < 16; j++)
      foreach (qps[i]) begin
        read_c r;
        r = new_read(qps[i], 1, rnd(1, 128), 0);
        it = post_read(r);
        reads.push_back(r);
      end
    wait_taken(it, 20000);
    cycles(20);
    check_pool_free(0);
    foreach (waiting[i]) begin
      waiting[i] = new_read(extra_qps[i], 1, rnd(1, 128), 0);
      void'(post_read(waiting[i]));
    end

    start = cycle;
    cq_free = start + 2000 + ((order == 1) ? longint'(rnd(1, 300)) : 0);
    ack_free = start + 2000 + ((order == 0) ? longint'(rnd(1, 300)) : 0);
    released = (cq_free > ack_free) ? cq_free : ack_free;
    cq_low_until = cq_free;
    ack_low_until = ack_free;
    foreach (reads[i]) send_all(reads[i]);
    while (cycle < released) @(negedge core_clk);
    foreach (reads[i])
      if (reads[i].data_cycle < 0) bench_fail($sformatf("stalled completions: %s not written by the release", reads[i].name()));
    if (waiting[1].taken_cycle < 0)
      bench_fail($sformatf("stalled completions (%s): no READ took the entry of the read retired behind the held offer", how));
    if (waiting[2].taken_cycle >= 0)
      bench_fail($sformatf("stalled completions (%s): a second READ taken before the release", how));
    foreach (reads[i])
      while (!reads[i].cq_taken || !reads[i].acked) begin
        @(negedge core_clk);
        if (cycle > released + 8000) bench_fail($sformatf("stalled completions: %s not retired 8000 cycles after the release", reads[i].name()));
      end

    // the read retired behind the held offer comes two cycles after the later port takes
    foreach (reads[i]) offers.push_back(reads[i].offer_cycle);
    offers.sort();
    if (waiting[0].taken_cycle != offers[0] + 1)
      bench_fail($sformatf("stalled completions (%s): READ on a full pool taken %0d cycles after the first completion was offered, expected 1",
                           how, waiting[0].taken_cycle - offers[0]));
    if (offers[1] != released + 2)
      bench_fail($sformatf("stalled completions (%s): second completion offered %0d cycles after the release, expected 2",
                           how, offers[1] - released));
    if (waiting[2].taken_cycle != offers[2] + 1)
      bench_fail($sformatf("stalled completions (%s): READ taken %0d cycles after the third completion was offered, expected 1",
                           how, waiting[2].taken_cycle - offers[2]));
    foreach (waiting[i]) send_all(waiting[i]);
    drain(4000, "READs behind stalled completions");
    check_pool_free(512);
  endtask

  // READS RETIRED IN PAIRS OVER EVERY POOL ENTRY
  // With all entries in use, the reads of every QP are sent in pairs, the
  // later read first. A READ of another QP is taken while the later read
  // waits complete behind the earlier, and the earlier is sent only once the
  // read before it has retired, so it is an incomplete head until then. The
  // second pass moves the pairs by one read, so every entry is both. On the
  // full pool the extra READ is taken once the first entry of the pair frees.
  task automatic retire_pairs(bit [7:0] qps[$], bit [7:0] extra_qps[3]);
    read_c reads[$];
    read_c extra;
    int    n;
    n = qps.size();
    for (int pass = 0; pass < 2; pass++) begin
      int lo;
      fill_pool(qps, reads);
      lo = 0;
      while (lo < 16) begin
        int     hi;
        longint start;
        hi = (pass == 1 && lo == 0) ? 0 : (lo == 15 ? 15 : lo + 1);
        if (hi > lo) begin
          for (int i = 0; i < n; i++) send_all(reads[hi * n + i]);
          drain_sent(4000);
          cycles(40);
          extra = new_read(extra_qps[lo % 3], 1, rnd(1, 256), rnd(0, 127));
          void'(post_read(extra));
        end
        for (int i = 0; i < n; i++) send_all(reads[lo * n + i]);
        if (hi > lo) send_all(extra);
        start = cycle;
        for (int i = 0; i < n; i++)
          while (!reads[hi * n + i].cq_seen) begin
            @(negedge core_clk);
            if (cycle > start + 4000)
              bench_fail($sformatf("pairs: read of QP 0x%02h not finished 4000 cycles after its pair was sent", qps[i]));
          end
        lo = hi + 1;
      end
      drain(8000, "reads retired in pairs");
      check_pool_free(512);
    end
  endtask

  // BACK-PRESSURE
  task automatic stall_outputs(longint duration);
    longint stop_at;
    stop_at = cycle + duration;
    while (cycle < stop_at) begin
      @(negedge core_clk);
      if (chance(1)) begin
        longint t;
        t = cycle + longint'(rnd(100, 500));
        case (rnd(0, 3))
          0: hw_low_until = t;
          1: ack_low_until = t;
          2: retry_low_until = t;
          default: cq_low_until = t;
        endcase
      end
    end
  endtask

  task automatic test_backpressure();
    bit [7:0] qps[$];
    read_c    set[$];
    req_item_c it;
    watchdog = cycle + 100000;
    set_tick(4096);
    hw_pct = 60;
    ack_pct = 50;
    retry_pct = 50;
    cq_pct = 40;
    rsp_idle_pct = 5;
    responder_on = 1;
    responder_delay = 100;
    spread_qps(qps, 12, 9);
    open_all(qps);
    fork
      random_traffic(14000, qps, 1, 2, 4, 1, 0, 64, 0);
      stall_outputs(14000);
    join
    drain(40000, "back-pressure");

    // short last beats of every length through the FIFO under a host-write stall
    open_qp(8'h33, 1, 24'h00C000);
    for (int len = 1; len <= 128; len++) begin
      set.push_back(new_read(8'h33, 2, 256 + len + ((len % 2 == 1) ? 128 : 0), (len % 3 == 0) ? rnd(1, 127) : 0));
      it = post_read(set[set.size() - 1]);
      if (len % 8 == 0) begin
        wait_taken(it);
        cycles(int'(SETTLE));
        hw_low_until = cycle + 300;
        for (int i = 0; i < 8; i++) send_all(set[i]);
        set.delete();
        drain(6000, "short last beats");
      end
    end

    // reissues pile up behind a long stall on retry_, from gaps and timers
    all_ready();
    set_tick(64);
    set.delete();
    for (int i = 0; i < 8; i++) begin
      bit [7:0] q;
      q = 8'((i % slices) * 64 + 56 + i / slices);
      open_qp(q, 1, 24'($urandom));
      set.push_back(new_read(q, 6, 6 * 256, 0));
      it = post_read(set[i]);
    end
    wait_taken(it);
    retry_low_until = cycle + 3000;
    foreach (set[i]) void'(send_order(set[i], '{0, 2, 4}));
    drain(20000, "reissues behind a stalled retry_");
    responder_on = 0;
    set_tick(32'hFFFF);
    check_counters("back-pressure");
  endtask

  // RANDOM
  task automatic test_random();
    bit [7:0] qps[$];
    longint       duration;
    if (!$value$plusargs("cycles=%d", duration)) duration = 40000;
    watchdog = cycle + duration + 60000;
    set_tick(32'hFFFF);
    hw_pct = 85;
    ack_pct = 80;
    retry_pct = 80;
    cq_pct = 80;
    rsp_idle_pct = 10;
    responder_on = 1;
    responder_loss_pct = 0;
    responder_delay = 60;
    spread_qps(qps, 16, rnd(0, 8));
    open_all(qps);
    fork
      random_traffic(duration, qps, 3, 3, 5, 3, 40, 64, 0);
      stall_outputs(duration);
    join
    drain(60000, "random traffic");
    responder_on = 0;
    check_counters("random");
  endtask

  // RESETS
  // The core reset falls somewhere inside the current cycle. An OPEN and a
  // packet for a QP never opened wait at their ports when it ends.
  task automatic core_reset_waiting(real low_ns, bit [7:0] qpi, int code);
    fork
      core_reset(low_ns);
      begin
        #(low_ns / 2.0);
        void'(post_open(qpi, code, 24'($urandom)));
        void'(send_raw(8'h3E, 24'($urandom), OP_ONLY, 1'b0, rnd(1, 300)));
      end
    join
    wait_core_ready();
  endtask

  // The core clock stops low before the reset falls and runs again only after
  // it rises, so the engine sees no edge while the reset is low. Every port
  // must stay low across the release until the synchronizers have seen edges.
  task automatic core_reset_stopped(real low_ns, bit [7:0] qpi, int code);
    core_clk_stopped = 1;
    wait (core_clk === 1'b0);
    #(rnd(5, 200) / 1000.0);
    fork
      core_reset(low_ns);
      begin
        #(low_ns / 2.0);
        void'(post_open(qpi, code, 24'($urandom)));
        void'(send_raw(8'h3E, 24'($urandom), OP_ONLY, 1'b0, rnd(1, 300)));
      end
    join
    #0.02;
    quiet_core("just after core_rst_n rose, with the core clock stopped");
    #(rnd(100, 3000) / 1000.0);
    quiet_core("before the core clock ran again");
    core_clk_stopped = 0;
    wait_core_ready();
  endtask

  // Half a period after the falling edge is the rising edge itself, where a
  // reset would race the monitor, so that point is skipped.
  task automatic inside_cycle();
    int percent;
    percent = rnd(3, 96);
    if (percent >= 50) percent++;
    #(period_ns * percent / 100.0);
  endtask

  task automatic r1_case(int port, int k, bit stop_clock = 0);
    read_c       r;
    rsp_packet_c p;
    longint      base;
    case (port)
      0: begin
        r = new_read(8'h05, 1, 4096, 0);
        register(r);
        p = send(r, 0);
        wait_sent(p);
        cycles(k);
      end
      1: begin
        r = new_read(8'h05, 1, 4096, 0);
        register(r);
        base = hw_taken;
        void'(send(r, 0));
        while (hw_taken == base) @(negedge core_clk);
        cycles(k);
      end
      2: begin
        base = req_taken;
        for (int i = 0; i < 12; i++) void'(post_read(simple_read(8'h05, 1)));
        while (req_taken == base) @(negedge core_clk);
        cycles(k);
      end
      3: begin
        ack_pct = 0;
        r = new_read(8'h05, 1, 200, 0);
        register(r);
        void'(send(r, 0));
        while (ack_valid !== 1'b1) @(negedge core_clk);
        ack_low_until = cycle + 3;
        ack_pct = 100;
        cycles(k);
      end
      4: begin
        retry_pct = 0;
        r = new_read(8'h05, 4, 4 * 4096, 0);
        register(r);
        void'(send_order(r, '{0, 2}));
        while (retry_valid !== 1'b1) @(negedge core_clk);
        retry_low_until = cycle + 3;
        retry_pct = 100;
        cycles(k);
      end
      default: begin
        cq_pct = 0;
        r = new_read(8'h05, 1, 200, 0);
        register(r);
        void'(send(r, 0));
        while (cq_valid !== 1'b1) @(negedge core_clk);
        cq_low_until = cycle + 3;
        cq_pct = 100;
        cycles(k);
      end
    endcase
    inside_cycle();
    if (stop_clock) core_reset_stopped(40.0 + rnd(0, 20000) / 1000.0, 8'h05, 5);
    else core_reset_waiting((k % 2 == 1) ? 40.0 : 40.0 + rnd(0, 20000) / 1000.0, 8'h05, 5);
    all_ready();
    drain(3000, "after a core reset");
  endtask

  task automatic test_resets();
    bit [7:0] qps[$];
    int       n;
    watchdog = cycle + 150000;
    all_ready();

    // each core port cut by the reset in every cycle of a transfer
    open_qp(8'h05, 5, 24'($urandom));
    for (int port = 0; port < 6; port++)
      for (int k = 0; k < 6; k++) r1_case(port, k);
    check_counters("after the reset sweep");

    // the same with the core clock stopped across the reset
    for (int port = 0; port < 6; port++) r1_case(port, rnd(0, 5), 1);
    check_counters("after resets with the core clock stopped");

    // core resets in mid-traffic, cutting a host-write burst
    spread_qps(qps, 8, 2);
    for (int i = 0; i < 6; i++) begin
      hw_pct = 50;
      responder_on = 1;
      open_all(qps);
      traffic_stop = 0;
      fork
        random_traffic(100000, qps, 2, 2, 3, 2, 0, 16, 0, 129);
        begin
          cycles(rnd(300, 1200));
          n = 0;
          while (!(m.rx_in_burst && hw_tvalid === 1'b1) && n < 5000) begin
            @(negedge core_clk);
            n++;
          end
          if (n >= 5000) bench_fail("bench: no host-write burst to cut");
          inside_cycle();
          traffic_epoch++;
          core_reset((i % 2 == 0) ? 40.0 : 40.0 + rnd(0, 60000) / 1000.0);
        end
      join
      wait_core_ready();
      all_ready();
      hw_pct = 70;
      open_all(qps);
      random_traffic(1500, qps, 0, 2, 3, 2, 0, 16, 0, 129);
      drain(20000, "traffic after a core reset");
      check_counters("traffic after a core reset");
    end

    // ring resets in mid-traffic leave the core alone
    set_tick(32'hFFFF);
    hw_pct = 80;
    open_all(qps);
    fork
      random_traffic(6000, qps, 0, 2, 3, 2, 0, 16, 0);
      begin
        for (int i = 0; i < 4; i++) begin
          int        ticket;
          bit [31:0] data;
          bit        lost;
          ticket = ring_send(8'h00, 8'h10 + 8'(i), 0, 0, 0);
          repeat (rnd(1, 14)) @(posedge ring_clk);
          #(rnd(100, 9900) / 1000.0);
          ring_reset(40.0);
          ring_wait(ticket, data, lost);
          repeat (rnd(20, 80)) @(posedge ring_clk);
        end
      end
    join
    responder_on = 0;
    drain(20000, "traffic across ring resets");
    reg_expect(8'h02, 32'hFFFF, 32'hFFFF);
    check_counters("ring resets");
  endtask

  // RING
  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // A frame waits at ring_in when the ring reset ends, and must be answered.
  task automatic ring_reset_waiting(real low_ns);
    int        ticket;
    bit [31:0] data;
    bit        lost;
    fork
      ring_reset(low_ns);
      begin
        #(low_ns / 2.0);
        ticket = ring_send(8'h00, 8'h00, $urandom, 32'h52524501, '1);
      end
    join
    ring_wait(ticket, data, lost);
    if (lost) bench_fail("ring frame sent as the ring reset ended was lost");
  endtask

  // The ring clock stops low before the ring reset falls and runs again only
  // after it rises, so the ring logic sees no edge while the reset is low and
  // still holds the frame and handshake that were under way. Both ring ports
  // must stay low across the release until the clock runs. An ID read then
  // comes in the first ring cycle and must be answered.
  task automatic ring_reset_stopped(real low_ns);
    int        ticket;
    bit [31:0] data;
    bit        lost;
    ring_clk_stopped = 1;
    wait (ring_clk === 1'b0);
    #(rnd(100, 4900) / 1000.0);
    ring_reset(low_ns);
    #0.02;
    quiet_ring("just after ring_rst_n rose, with the ring clock stopped");
    #(rnd(100, 9000) / 1000.0);
    quiet_ring("before the ring clock ran again");
    ticket = ring_send(8'h00, 8'h00, $urandom, 32'h52524501, '1);
    ring_clk_stopped = 0;
    ring_wait(ticket, data, lost);
  endtask

  task automatic read_control(output bit [31:0] value);
    reg_read(8'h01, value);
    value &= 32'h7;
  endtask

  task automatic test_ring();
    bit [7:0]    unused[$];
    int          ticket;
    int          tickets[$];
    bit [31:0]   data;
    bit [31:0]   earlier;
    bit          lost;
    int          span;
    longint      start;
    bit [31:0]   counts[8];
    read_c       r;
    rsp_packet_c p;
    watchdog = cycle + 250000;
    all_ready();
    ring_idle_pct = 30;
    ring_out_pct = 70;

    // reset values
    reg_expect(8'h00, 32'h52524501, '1);
    reg_expect(8'h01, 32'h00000007, '1);
    reg_expect(8'h02, 32'h00000400, '1);
    check_pool_free(512);
    for (int a = 32'h10; a <= 32'h17; a++) reg_expect(8'(a), 0, '1);

    // unused addresses read 0 and ignore writes
    unused = '{8'h04, 8'h07, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    foreach (unused[i]) begin
      reg_expect(unused[i], 0, '1);
      reg_write(unused[i], $urandom | 32'h1, 0, '1);
      reg_expect(unused[i], 0, '1);
    end

    // read-only registers ignore writes
    reg_write(8'h00, 32'hFFFF_FFFF, 32'h52524501, '1);
    reg_expect(8'h00, 32'h52524501, '1);
    reg_write(8'h03, 32'hFFFF_FFFF, 32'h0200_0001, 32'h03FF_0001);
    check_pool_free(512);

    // read-write registers
    foreach (unused[i]) begin
      bit [31:0] v;
      v = 32'(i % 8);
      reg_write(8'h01, v, v, 32'h7);
      reg_expect(8'h01, v, 32'h7);
    end
    reg_write(8'h02, 32'h0010, 32'h0010, 32'hFFFF);
    reg_expect(8'h02, 32'h0010, 32'hFFFF);
    reg_write(8'h02, 32'hFFFF, 32'hFFFF, 32'hFFFF);
    reg_expect(8'h02, 32'hFFFF, 32'hFFFF);
    reg_write(8'h02, 32'h1234, 32'h1234, 32'hFFFF);
    set_tick(32'hFFFF);
    set_limit(7);

    // counters count, and a write clears each
    open_qp(8'h07, 1, 24'h000100);
    r = new_read(8'h07, 2, 300, 0);
    register(r);
    void'(send(r, 0));
    void'(send(r, 0));
    p = packet(r, 1);
    p.error = 1'b1;
    rsp_queue.push_back(p);
    void'(send(r, 1));
    void'(send_raw(8'h07, 24'h005000, OP_ONLY, 1'b0, 64));
    for (int i = 0; i < 3; i++) void'(send_raw(8'h3D, 24'($urandom), OP_ONLY, 1'b0, 64));
    register(new_read(8'h3C, 1, 64, 0));
    r = new_read(8'h07, 3, 700, 0);
    register(r);
    void'(send_order(r, '{0, 2, 1}));
    drain(4000, "counted traffic");
    check_counters("ring counters");

    // a write clears its own counter and leaves the next one
    for (int i = 0; i < 8; i++) reg_read(8'h10 + 8'(i), counts[i]);
    for (int i = 0; i < 8; i++) begin
      reg_write(8'h10 + 8'(i), $urandom, 0, '1);
      reg_expect(8'h10 + 8'(i), 0, '1);
      if (i < 7) reg_expect(8'h11 + 8'(i), counts[i + 1], '1);
    end
    m.reset_counts();

    // frames for other nodes, and responses, pass unchanged and in order
    for (int i = 0; i < 32; i++) begin
      case (rnd(0, 3))
        0: tickets.push_back(ring_send(8'h00, 8'h00, $urandom, 32'h52524501, '1));
        1: tickets.push_back(ring_send({1'b0, 1'($urandom), 6'(rnd(1, 63))}, 8'($urandom), $urandom, 0, 0));
        2: tickets.push_back(ring_send({1'b1, 1'($urandom), 6'(rnd(0, 63))}, 8'($urandom), $urandom, 0, 0));
        default: tickets.push_back(ring_send(8'h00, 8'h02, $urandom, 32'hFFFF, 32'hFFFF));
      endcase
    end
    foreach (tickets[i]) begin
      ring_wait(tickets[i], data, lost);
      if (lost) bench_fail("ring frame lost without a reset");
    end

    // the ring reset in every cycle of a frame going in, and coming out
    ring_idle_pct = 0;
    ring_out_pct = 100;
    for (int k = 0; k < 6; k++) begin
      ticket = ring_send(8'h00, 8'h02, $urandom, 32'hFFFF, 32'hFFFF);
      while (!ring_sending(ticket, k)) @(negedge ring_clk);
      #(rnd(100, 9900) / 1000.0);
      ring_reset_waiting(40.0);
    end
    for (int k = 0; k < 6; k++) begin
      ticket = ring_send(8'h00, 8'h02, $urandom, 32'hFFFF, 32'hFFFF);
      while (!ring_returning(ticket, k)) @(negedge ring_clk);
      #(rnd(100, 9900) / 1000.0);
      ring_reset_waiting(40.0);
    end

    // the span of one register write, first byte in to last byte out
    ticket = ring_send(8'h40, 8'h01, 32'h5, 32'h5, 32'h7);
    start = ring_cycle;
    ring_wait(ticket, data, lost);
    span = int'(ring_cycle - start) + 2;
    $display("ring: a register write takes %0d ring cycles", span);

    // the ring reset alone at 40 ns in each cycle of an access crossing the clocks
    earlier = 32'h5;
    for (int k = 0; k < span; k++) begin
      bit [31:0] v;
      v = 32'(1 + (k % 6));
      if (v == earlier) v = 32'h7;
      ticket = ring_send(8'h40, 8'h01, v, v, 32'h7);
      while (!ring_sending(ticket, -1)) @(negedge ring_clk);
      ring_cycles(k);
      #(rnd(100, 9900) / 1000.0);
      ring_reset_waiting(40.0);
      read_control(data);
      if (data != earlier && data != v)
        bench_fail($sformatf("CONTROL reads %0d after a write of %0d cut by a ring reset (before %0d)", data, v, earlier));
      reg_write(8'h01, v, v, 32'h7);
      reg_expect(8'h01, v, 32'h7);
      earlier = v;
    end

    // the core reset alone at 40 ns in each cycle of an access
    for (int k = 0; k < span; k++) begin
      bit [31:0] v;
      v = 32'(k % 7);
      ticket = ring_send(8'h40, 8'h01, v, v, 32'h7);
      while (!ring_sending(ticket, -1)) @(negedge ring_clk);
      ring_cycles(k);
      #(rnd(100, 9900) / 1000.0);
      core_reset_waiting(40.0, 8'h07, 1);
      ring_wait(ticket, data, lost);
      if (lost) bench_fail("register write lost across a core reset");
      read_control(data);
      if (data != v && data != 32'h7)
        bench_fail($sformatf("CONTROL reads %0d after a write of %0d met a core reset", data, v));
      m.retry_limit = int'(data);
      drain(2000, "after a core reset under a ring access");
    end

    // both resets at 40 ns, together and a little apart, in each cycle of an access
    for (int k = 0; k < span; k++) begin
      bit [31:0] v;
      real       skew;
      v = 32'(k % 7);
      skew = (k % 3 == 0) ? 0.0 : rnd(0, 8000) / 1000.0;
      ticket = ring_send(8'h40, 8'h01, v, v, 32'h7);
      while (!ring_sending(ticket, -1)) @(negedge ring_clk);
      ring_cycles(k);
      #(rnd(100, 9900) / 1000.0);
      fork
        begin
          if (k % 2 == 1) #(skew);
          ring_reset_waiting(40.0);
        end
        begin
          if (k % 2 == 0) #(skew);
          core_reset_waiting(40.0, 8'h07, 1);
        end
      join
      read_control(data);
      if (data != v && data != 32'h7)
        bench_fail($sformatf("CONTROL reads %0d after a write of %0d met both resets", data, v));
      m.retry_limit = int'(data);
      drain(2000, "after both resets");
    end

    // the ring reset with the ring clock stopped, in every cycle of a frame
    // going in and coming out, and in each cycle of an access
    for (int k = 0; k < 6; k++) begin
      ticket = ring_send(8'h00, 8'h02, $urandom, 32'hFFFF, 32'hFFFF);
      while (!ring_sending(ticket, k)) @(negedge ring_clk);
      ring_reset_stopped(40.0 + rnd(0, 20000) / 1000.0);
    end
    for (int k = 0; k < 6; k++) begin
      ticket = ring_send(8'h00, 8'h02, $urandom, 32'hFFFF, 32'hFFFF);
      while (!ring_returning(ticket, k)) @(negedge ring_clk);
      ring_reset_stopped(40.0 + rnd(0, 20000) / 1000.0);
    end
    read_control(earlier);
    for (int k = 0; k < span; k++) begin
      bit [31:0] v;
      v = 32'(1 + (k % 6));
      if (v == earlier) v = 32'h7;
      ticket = ring_send(8'h40, 8'h01, v, v, 32'h7);
      while (!ring_sending(ticket, -1)) @(negedge ring_clk);
      ring_cycles(k);
      ring_reset_stopped((k % 2 == 0) ? 40.0 : 40.0 + rnd(0, 20000) / 1000.0);
      read_control(data);
      if (data != earlier && data != v)
        bench_fail($sformatf("CONTROL reads %0d after a write of %0d cut by a ring reset with the ring clock stopped (before %0d)",
                             data, v, earlier));
      reg_write(8'h01, v, v, 32'h7);
      reg_expect(8'h01, v, 32'h7);
      earlier = v;
    end
    m.retry_limit = int'(earlier);

    // the core still works
    set_tick(32'hFFFF);
    r = simple_read(8'h07, 5);
    register(r);
    send_all(r);
    drain(4000, "traffic after the ring sweeps");
    check_counters("ring");
  endtask


  // EVERY QP INDEX
  // The four indices of one row are opened on one PSN and PMTU and get reads
  // of the same size, so a header steered to the wrong slice finds a read
  // there and its payload lands in the other read's buffer.
  task automatic every_index_reads(ref read_c reads[$], input int per_qp, input bit reverse);
    read_c     set[$];
    req_item_c it;
    for (int j = 0; j < per_qp; j++)
      for (int row = 0; row < 64; row++) begin
        int npkts;
        npkts = 1 + (row + j) % 4;
        for (int s = 0; s < 4; s++) begin
          bit [7:0] q;
          read_c    r;
          q = 8'(s * 64 + row);
          r = new_read(q, npkts, rand_length(q, npkts, 1), rnd(0, 127));
          it = post_read(r);
          set.push_back(r);
        end
      end
    wait_taken(it, 8000);
    cycles(int'(SETTLE));

    // Every READ on a built slice holds a pool entry, and a refused one none
    check_pool_free(POOL_ENTRIES - per_qp * 64 * slices);

    // packet by packet across the rows, a gap on every eighth row
    if (reverse) set.reverse();
    for (int k = 0; k < 4; k++)
      foreach (set[i]) begin
        read_c r;
        r = set[i];
        if (k >= r.npkts) continue;
        if (r.npkts > 1 && int'(r.qpi[5:0]) % 8 == 3 && k < 2) void'(send(r, 1 - k));
        else void'(send(r, k));
      end
    drain(20000, "reads on every QP index");
    foreach (set[i]) reads.push_back(set[i]);
  endtask

  task automatic test_slices();
    read_c reads[$];
    int    done[4];
    int    refused[4];
    watchdog = cycle + 60000;
    all_ready();
    set_tick(32'hFFFF);

    // every index opened, rows alike on all four slices; some PSNs wrap
    for (int row = 0; row < 64; row++) begin
      bit [23:0] psn;
      psn = (row % 8 == 5) ? 24'hFFFFFF : 24'($urandom);
      for (int s = 0; s < 4; s++) void'(post_open(8'(s * 64 + row), 1 + row % 5, psn));
    end
    wait_taken(req_queue[req_queue.size() - 1], 4000);

    // one read on each index, then two on each with the pool full at four slices
    every_index_reads(reads, 1, 0);
    every_index_reads(reads, 2, 1);

    // done and acknowledged on built slices, refused elsewhere
    foreach (done[s]) begin
      done[s] = 0;
      refused[s] = 0;
    end
    foreach (reads[i]) begin
      read_c r;
      int    s;
      string acked;
      r = reads[i];
      s = int'(r.qpi[7:6]);
      acked = "acknowledged";
      if (!r.acked) acked = "not acknowledged";
      if (!r.cq_taken) bench_fail($sformatf("%s never completed", r.name()));
      else if (built(r.qpi) && (r.cq_status != STATUS_DONE || !r.acked || r.bytes_taken != longint'(r.length)))
        bench_fail($sformatf("%s of a built slice completed as %s, %s, %0d of %0d bytes written",
                             r.name(), status_name(r.cq_status), acked, r.bytes_taken, r.length));
      else if (!built(r.qpi) && (r.cq_status != STATUS_REFUSED || r.acked || r.bytes_taken != 0))
        bench_fail($sformatf("%s of a slice that is not built completed as %s, %s, %0d bytes written",
                             r.name(), status_name(r.cq_status), acked, r.bytes_taken));
      if (r.cq_status == STATUS_DONE) done[s]++;
      if (r.cq_status == STATUS_REFUSED) refused[s]++;
    end
    for (int s = 0; s < 4; s++)
      $display("slice %0d: %0d reads done, %0d refused", s, done[s], refused[s]);
    check_counters("every QP index");
  endtask

  // FOUR-STATE
  // A short run for the four-state simulator, with every kind of output
  // transfer on each built slice
  task automatic test_fourstate();
    watchdog = cycle + 20000;
    all_ready();
    set_tick(32);
    for (int s = 0; s < slices; s++) begin
      bit [7:0]    q;
      read_c       r;
      rsp_packet_c p;
      q = 8'(s * 64 + 3);
      open_qp(q, 1, 24'($urandom));
      r = new_read(q, 4, 4 * 256 - 50, rnd(0, 127));
      register(r);
      p = send_order(r, '{0, 2});
      wait_sent(p);
      wait_retry(retry_taken + 1, 400, "four-state gap");
      wait_retry(retry_taken + 1, 400, "four-state timer");
      void'(send_order(r, '{1, 3}));
      drain(2000, "four-state read");
    end
    check_counters("four-state");
  endtask

  // FAULT CASES
  // Directed cases of engine faults seen at the ports, one task each. +case=N
  // runs only case N. The cases that need a short tick come first, because a
  // tick in progress at 0xFFFF holds off a shorter one.
  localparam longint FAIR_DONE = 150;     // completion of a QP served in turn
  localparam longint FAIR_ALL = 300;      // any completion beside it
  localparam longint FAIR_TIMER = 400;    // timer request of a QP served in turn

  task automatic test_faults();
    int only;
    if (!$value$plusargs("case=%d", only)) only = 0;
    watchdog = cycle + 120000;
    all_ready();
    if (only == 0 || only == 2) fault_reissue_opcodes();
    if (only == 0 || only == 5) fault_request_after_done();
    if (only == 0 || only == 4) fault_fair_timers();
    set_tick(32'hFFFF);
    if (only == 0 || only == 4) fault_fair_completions();
    if (only == 0 || only == 3) fault_reordered_read();
    if (only == 0 || only == 6) fault_done_before_request();
    if (only == 0 || only == 1) begin
      fault_no_stop();
      fault_three_closes();
    end
    if (only == 0 || only == 8) fault_header_order();
    set_limit(7);
    check_counters("faults");
  endtask

  task automatic wait_finished(read_c r, int limit, string what);
    int n;
    n = 0;
    while (!r.cq_taken || (r.cq_status == STATUS_DONE && !r.acked)) begin
      @(negedge core_clk);
      n++;
      if (n > limit) bench_fail($sformatf("%s: %s not finished within %0d cycles", what, r.name(), limit));
    end
  endtask

  task automatic expect_done(read_c r, int limit, string what);
    wait_finished(r, limit, what);
    if (r.cq_status != STATUS_DONE)
      bench_fail($sformatf("%s: %s finished as %s, done expected", what, r.name(), status_name(r.cq_status)));
  endtask

  task automatic expect_request(read_c r, int k, int npkts, string what);
    retry_c t;
    t = retries_seen[retries_seen.size() - 1];
    if (t.qpi != r.qpi || t.psn != r.psn_of(k) || t.npkts != npkts)
      bench_fail($sformatf("%s: reissue %s, expected PSN 0x%06h x%0d", what, t.text(), r.psn_of(k), npkts));
  endtask

  function automatic rsp_packet_c send_as(read_c r, int k, bit [1:0] opcode);
    rsp_packet_c p;
    p = send(r, k);
    p.opcode = opcode;
    return p;
  endfunction

  // Reissues answered as new READs: a gap of one packet answered only, a gap
  // of three inside a read answered first, middle and last, and the timer's
  // request for a read's end answered first, middle and last. Each read must
  // finish done. Then the four opcodes that no answer carries at their place
  // are errors, and only and last in the middle of a read are accepted.
  task automatic fault_reissue_opcodes();
    bit [7:0]    q;
    read_c       r;
    longint      count0;
    int          tick;
    tick = 1100;
    set_limit(7);
    set_tick(tick);
    q = fold(8'h9B);
    open_qp(q, 1, 24'($urandom));

    r = new_read(q, 6, 5 * 256 + rnd(1, 256), 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 2, 4, 5}));
    wait_retry(count0 + 1, 400, "fault 2, gap of one packet");
    expect_request(r, 3, 1, "fault 2, gap of one packet");
    void'(send_as(r, 3, OP_ONLY));
    expect_done(r, 400, "fault 2, a gap answered as READ Response Only");
    if (retry_taken != count0 + 1) bench_fail("fault 2: a second reissue after a gap answered as READ Response Only");

    r = new_read(q, 8, 8 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 5, 6, 7}));
    wait_retry(count0 + 1, 400, "fault 2, gap of three packets");
    expect_request(r, 2, 3, "fault 2, gap of three packets");
    void'(send_as(r, 2, OP_FIRST));
    void'(send_as(r, 3, OP_MIDDLE));
    void'(send_as(r, 4, OP_LAST));
    expect_done(r, 400, "fault 2, a gap of three answered first, middle, last");

    r = new_read(q, 6, 6 * 256, 0);
    register(r);
    count0 = retry_taken;
    void'(send_order(r, '{0, 1, 2}));
    wait_retry(count0 + 1, 4 * tick + 200, "fault 2, timer request");
    expect_request(r, 3, 3, "fault 2, timer request");
    void'(send_as(r, 3, OP_FIRST));
    void'(send_as(r, 4, OP_MIDDLE));
    void'(send_as(r, 5, OP_LAST));
    expect_done(r, 400, "fault 2, the timer's request answered first, middle, last");

    r = new_read(q, 4, 4 * 256, 0);
    register(r);
    expect_class(send_as(r, 0, OP_MIDDLE), CLASS_ERROR, "middle at offset 0");
    expect_class(send_as(r, 0, OP_LAST), CLASS_ERROR, "last at offset 0");
    expect_class(send_as(r, 3, OP_FIRST), CLASS_ERROR, "first at the last offset");
    expect_class(send_as(r, 3, OP_MIDDLE), CLASS_ERROR, "middle at the last offset");
    count0 = retry_taken;
    void'(send_as(r, 0, OP_FIRST));
    void'(send_as(r, 1, OP_ONLY));
    void'(send_as(r, 2, OP_LAST));
    void'(send_as(r, 3, OP_ONLY));
    expect_done(r, 400, "fault 2, only and last in the middle of a read");
    if (retry_taken != count0) bench_fail("fault 2: a reissue for a read whose packets came in order");
    check_counters("fault 2");
  endtask

  // A read of six packets at the limit of seven, then of one. With retry_
  // stalled, packets 0, 2 and 5 put the request for 1 on the port and queue
  // the request for 3 and 4. Packets 1, 3 and 4 follow 60 cycles later, and the
  // read completes and retires. 50 cycles later the stall ends: the request
  // for 1 is taken and the one for 3 must be dropped. At the limit of one a
  // READ that then gets no packet must still have one timer request sent,
  // since neither gap request counts.
  task automatic fault_request_after_done();
    bit [7:0]    q;
    read_c       r;
    read_c       r2;
    rsp_packet_c p;
    longint      count0;
    int          tick;
    tick = 256;
    set_tick(tick);
    q = fold(8'h4C);
    for (int pass = 0; pass < 2; pass++) begin
      set_limit(pass == 0 ? 7 : 1);
      open_qp(q, 1, 24'($urandom));
      r = new_read(q, 6, 6 * 256, 0);
      register(r);
      count0 = retry_taken;
      retry_low_until = cycle + 1000000;
      p = send_order(r, '{0, 2, 5});
      wait_sent(p);
      cycles(60);
      void'(send_order(r, '{1, 3, 4}));
      wait_finished(r, 400, "fault 5, read completed behind a stalled retry_");
      if (r.cq_status != STATUS_DONE) bench_fail($sformatf("fault 5: %s finished as %s", r.name(), status_name(r.cq_status)));
      cycles(50);
      retry_low_until = cycle;
      drain(2000, "fault 5, stall released");
      if (retry_taken != count0 + 1)
        bench_fail($sformatf("fault 5: %0d reissues after the stall, only the one for PSN 0x%06h expected; its read had retired",
                             retry_taken - count0, r.psn_of(1)));
      else expect_request(r, 1, 1, "fault 5");
      if (pass == 1) begin
        r2 = new_read(q, 2, 512, 0);
        register(r2);
        count0 = retry_taken;
        drain(8 * tick + 2000, "fault 5, timer after the dropped request");
        if (retry_taken != count0 + 1 || r2.cq_status != STATUS_LIMIT)
          bench_fail($sformatf("fault 5: at the limit of one, %0d timer requests before %s finished as %s; a gap request counted",
                               retry_taken - count0, r2.name(), status_name(r2.cq_status)));
      end
    end
    check_counters("fault 5");
  endtask

  // Twelve QPs each with a READ of two packets that gets no answer, at a tick
  // of 16 and the limit of seven. Each QP must get its first timer request
  // within FAIR_TIMER cycles of its READ and each next within FAIR_TIMER
  // cycles of the one before, until it closes.
  task automatic fault_fair_timers();
    int     rows[12];
    read_c  reads[$];
    longint last[12];
    int     asked[12];
    int     seen;
    longint start;
    longint worst;
    set_limit(7);
    set_tick(16);
    rows = '{2, 7, 11, 16, 21, 25, 30, 34, 39, 44, 50, 57};
    foreach (rows[i]) begin
      bit [7:0] q;
      q = 8'((i % slices) * 64 + rows[i]);
      void'(post_open(q, 1, 24'($urandom)));
      reads.push_back(new_read(q, 2, 512, 0));
    end
    foreach (reads[i]) void'(post_read(reads[i]));
    wait_taken(req_queue[req_queue.size() - 1], 2000);
    foreach (reads[i]) begin
      last[i] = reads[i].taken_cycle;
      asked[i] = 0;
    end
    seen = retries_seen.size();
    start = cycle;
    worst = 0;
    while (1) begin
      bit all;
      @(negedge core_clk);
      while (seen < retries_seen.size()) begin
        foreach (reads[i])
          if (retries_seen[seen].qpi == reads[i].qpi) begin
            if (retries_seen[seen].cycle - last[i] > worst) worst = retries_seen[seen].cycle - last[i];
            last[i] = retries_seen[seen].cycle;
            asked[i]++;
          end
        seen++;
      end
      all = 1;
      foreach (reads[i]) begin
        if (reads[i].cq_seen) continue;
        all = 0;
        if (cycle - last[i] > FAIR_TIMER)
          bench_fail($sformatf("fault 4: QP 0x%02h not asked for %0d cycles after %0d timer requests, while other QPs were",
                               reads[i].qpi, cycle - last[i], asked[i]));
      end
      if (all) break;
      if (cycle > start + 20000) bench_fail("fault 4: timers of twelve QPs not at their limit after 20,000 cycles");
    end
    drain(2000, "fault 4, timers");
    $display("fault 4: twelve QPs' timer requests at most %0d cycles apart", worst);
    foreach (reads[i])
      if (reads[i].cq_status != STATUS_LIMIT || asked[i] != 7)
        bench_fail($sformatf("fault 4: %s finished as %s after %0d timer requests; the limit after 7 expected",
                             reads[i].name(), status_name(reads[i].cq_status), asked[i]));
    check_counters("fault 4, timers");
  endtask

  // Sixty one-packet READs of QPs 0 to 3 and one of the last QP of the last
  // built slice, registered ahead. Their packets come 10 cycles apart, the
  // far QP's after the fourth, so one read of QPs 0 to 3 finishes every 10
  // cycles throughout.
  task automatic fault_fair_completions();
    read_c       lows[$];
    read_c       far;
    read_c       all[$];
    rsp_packet_c p;
    rsp_packet_c prev;
    bit [7:0]    far_qp;
    longint      worst;
    far_qp = 8'((slices - 1) * 64 + 63);
    for (int q = 0; q < 4; q++) void'(post_open(8'(q), 1, 24'($urandom)));
    open_qp(far_qp, 1, 24'($urandom));
    for (int i = 0; i < 60; i++) begin
      lows.push_back(new_read(8'(i % 4), 1, 256, 0));
      void'(post_read(lows[i]));
    end
    far = new_read(far_qp, 1, 256, 0);
    register(far);
    cycles(int'(SETTLE));
    prev = null;
    for (int i = 0; i < 60; i++) begin
      all.push_back(lows[i]);
      if (i == 4) all.push_back(far);
    end
    foreach (all[i]) begin
      p = send(all[i], 0);
      p.after = prev;
      p.delay = 10;
      prev = p;
    end
    drain(4000, "fault 4, completions");
    worst = 0;
    foreach (lows[i])
      if (lows[i].offer_cycle - lows[i].data_cycle > worst) worst = lows[i].offer_cycle - lows[i].data_cycle;
    $display("fault 4: QP 0x%02h completed %0d cycles after its last host-write beat, QPs 0 to 3 at most %0d",
             far_qp, far.offer_cycle - far.data_cycle, worst);
    if (far.offer_cycle - far.data_cycle > FAIR_DONE)
      bench_fail($sformatf("fault 4: QP 0x%02h completed %0d cycles after its last host-write beat while QPs 0 to 3 kept finishing reads; at most %0d expected",
                           far_qp, far.offer_cycle - far.data_cycle, FAIR_DONE));
    if (worst > FAIR_ALL)
      bench_fail($sformatf("fault 4: a read of QPs 0 to 3 completed %0d cycles after its last host-write beat; at most %0d expected", worst, FAIR_ALL));
    check_counters("fault 4, completions");
  endtask

  // A read of 64 packets, each sent once, in pairs swapped. Every odd packet
  // is a gap, and every packet is progress, so the read finishes done.
  task automatic fault_reordered_read();
    bit [7:0]  q;
    read_c     r;
    int        order[$];
    longint    count0;
    set_limit(7);
    q = fold(8'hE1);
    open_qp(q, 1, 24'($urandom));
    r = new_read(q, 64, 64 * 256, 0);
    register(r);
    for (int k = 0; k < 64; k += 2) begin
      order.push_back(k + 1);
      order.push_back(k);
    end
    count0 = retry_taken;
    void'(send_order(r, order));
    expect_done(r, 4000, "fault 3, a read of 64 packets in pairs swapped");
    drain(2000, "fault 3");
    if (retry_taken - count0 < 31 || retry_taken - count0 > 32)
      bench_fail($sformatf("fault 3: %0d reissues for 32 swapped pairs, 31 or 32 expected", retry_taken - count0));
    r = new_read(q, 4, 4 * 256, 0);
    register(r);
    void'(send_order(r, '{1, 0, 3, 2}));
    expect_done(r, 400, "fault 3, the QP after the swapped read");
    check_counters("fault 3");
  endtask

  // READ a of two packets and READ b of three at the limit of one. a's second
  // packet is a gap whose request is sent. Its first comes 40 cycles later,
  // and b's second header d cycles after that packet's last beat. Both are
  // progress, so b's gap request is sent at every d and the QP stays open.
  task automatic fault_done_before_request();
    bit [7:0]    q;
    bit          seen[16];
    set_limit(1);
    q = fold(8'h2D);
    foreach (seen[i]) seen[i] = 0;
    for (int d = 1; d <= 14; d++) begin
      read_c       a;
      read_c       b;
      rsp_packet_c h;
      rsp_packet_c p;
      longint      count0;
      longint      apart;
      open_qp(q, 1, 24'($urandom));
      a = new_read(q, 2, 512, 0);
      b = new_read(q, 3, 768, 0);
      void'(post_read(a));
      register(b);
      count0 = retry_taken;
      void'(send(a, 1));
      wait_retry(count0 + 1, 400, "fault 6, a's gap");
      expect_request(a, 0, 1, "fault 6, a's gap");
      cycles(40);
      h = send(a, 0);
      p = send(b, 1);
      p.after = h;
      p.delay = 1 + d;
      wait_sent(p);
      apart = p.taken_cycle - h.taken_cycle - 1;
      if (apart < 16) seen[apart] = 1;
      wait_retry(count0 + 2, 400, $sformatf("fault 6, b's gap header %0d cycles after a's last packet", apart));
      expect_request(b, 0, 1, "fault 6, b's gap");
      void'(send_order(b, '{0, 2}));
      expect_done(a, 400, "fault 6");
      expect_done(b, 400, "fault 6");
      drain(1000, "fault 6");
    end
    for (int d = 1; d <= 14; d++)
      if (!seen[d]) bench_fail($sformatf("bench: fault 6 never sent b's header %0d cycles after a's last packet", d));
    check_counters("fault 6");
  endtask

  // READ x of 30 packets at the limit of one, with retry_ stalled. Packet 1
  // puts the request for packet 0 on the port, and packets 3 to 29 are gaps,
  // until ingress holds those that could push more. Three OPENs of y, each
  // with a READ, then flush behind them. After the release the responder
  // answers, and every READ must finish. Gap requests do not meet the limit,
  // so x gets all 15 and finishes done, and a READ of a third QP must follow.
  task automatic fault_no_stop();
    bit [7:0]    x;
    bit [7:0]    y;
    bit [7:0]    z;
    read_c       rx;
    read_c       ry[3];
    read_c       rz;
    req_item_c   it;
    longint      count0;
    int          quiet;
    set_limit(1);
    x = fold(8'h05);
    y = fold(8'h46);
    z = fold(8'h87);
    void'(post_open(x, 1, 24'($urandom)));
    void'(post_open(z, 1, 24'($urandom)));
    open_qp(y, 1, 24'($urandom));
    rx = new_read(x, 30, 30 * 256, 0);
    register(rx);
    cycles(int'(SETTLE));
    count0 = retry_taken;
    retry_low_until = cycle + 1000000;
    void'(send(rx, 1));
    wait_offer(400, "fault 1, x's first gap");
    for (int k = 3; k < 30; k += 2) void'(send(rx, k));

    // 30 cycles after the stream stops
    quiet = 0;
    for (int n = 0; n < 600 && quiet < 30; n++) begin
      @(negedge core_clk);
      if (rsp_tvalid === 1'b1 && rsp_tready !== 1'b1 || rsp_queue.size() == 0 && rsp_cur == null) quiet++;
      else quiet = 0;
    end
    for (int i = 0; i < 3; i++) begin
      void'(post_open(y, 1, qp_psn[y] + 24'd1000));
      ry[i] = new_read(y, 2, 512, 0);
      it = post_read(ry[i]);
    end
    cycles(80);
    retry_low_until = cycle;
    responder_on = 1;
    send_all(ry[2]);
    drain(6000, "fault 1, after the stall on retry_");
    responder_on = 0;
    $display("fault 1: x finished as %s after %0d reissues", status_name(rx.cq_status), retry_taken - count0);
    if (rx.cq_status != STATUS_DONE || retry_taken - count0 != 15)
      bench_fail($sformatf("fault 1: %s finished as %s after %0d reissues; done after 15 gap requests expected",
                           rx.name(), status_name(rx.cq_status), retry_taken - count0));
    if (ry[0].cq_status != STATUS_FLUSHED || ry[1].cq_status != STATUS_FLUSHED || ry[2].cq_status != STATUS_DONE)
      bench_fail($sformatf("fault 1: y's reads finished as %s, %s and %s; flushed, flushed and done expected",
                           status_name(ry[0].cq_status), status_name(ry[1].cq_status), status_name(ry[2].cq_status)));
    rz = new_read(z, 3, 768, 0);
    register(rz);
    send_all(rz);
    expect_done(rz, 400, "fault 1, a READ after the stall");
    check_counters("fault 1");
  endtask

  // At the limit of zero three QPs close at once, each at its first gap, with
  // retry_ ready throughout, while gap headers of all three follow. Every
  // read must finish at the limit and a READ of another QP must follow.
  task automatic fault_three_closes();
    read_c    three[3];
    read_c    r;
    set_limit(0);
    foreach (three[i]) begin
      bit [7:0] q;
      q = 8'((i % slices) * 64 + 20 + i);
      open_qp(q, 1, 24'($urandom));
      three[i] = new_read(q, 16, 16 * 256, 0);
      register(three[i]);
    end
    cycles(int'(SETTLE));
    for (int k = 1; k < 16; k += 2)
      foreach (three[i]) void'(send(three[i], k));
    drain(4000, "fault 1, three QPs closed at once");
    foreach (three[i])
      if (three[i].cq_status != STATUS_LIMIT)
        bench_fail($sformatf("fault 1: %s finished as %s at the limit of zero", three[i].name(), status_name(three[i].cq_status)));
    set_limit(1);
    open_qp(fold(8'h87), 1, 24'($urandom));
    r = new_read(fold(8'h87), 3, 768, 0);
    register(r);
    send_all(r);
    expect_done(r, 400, "fault 1, a READ after three closes");
    check_counters("fault 1, three closes");
  endtask

  // One-beat packets of 480 one-packet READs over 32 QPs, registered ahead
  // and sent back to back in random order. 400 headers must be taken in the
  // 800 cycles from the first.
  task automatic fault_header_order();
    bit [7:0]    qps[$];
    read_c       reads[$];
    rsp_packet_c sent[$];
    req_item_c   it;
    int          n;
    spread_qps(qps, 32, 7);
    open_all(qps, 1);
    for (int j = 0; j < 15; j++)
      foreach (qps[i]) begin
        read_c r;
        r = new_read(qps[i], 1, rnd(1, 128), rnd(0, 127));
        it = post_read(r);
        reads.push_back(r);
      end
    wait_taken(it, 20000);
    cycles(int'(SETTLE));
    reads.shuffle();
    foreach (reads[i]) sent.push_back(send(reads[i], 0));
    wait_sent(sent[sent.size() - 1], 4000);
    n = 0;
    foreach (sent[i])
      if (sent[i].taken_cycle < sent[0].taken_cycle + 800) n++;
    $display("FIGURE unordered_one_beat_headers_per_800_cycles %0d", n);
    if (n < 400)
      bench_fail($sformatf("fault 8: one-beat packets out of PSN order, %0d headers in 800 cycles; one every two cycles is specified", n));
    drain(20000, "fault 8");
    check_counters("fault 8");
  endtask

  // SMALL READS
  // Case 0: one-packet READs of four beats from 32 QPs of one slice, each QP
  // kept at 16 outstanding, each answered once it may be. Case 1: four-packet
  // READs of two-beat packets from the 64 QPs of one slice, 512 registered
  // ahead and then eight kept outstanding on each QP, judged once the reads
  // registered ahead are used up. Each is judged in two windows of 4,000
  // cycles, the second 12,000 cycles after the first, once the pool has had
  // time to fill behind a slow retirement. Both must run at one beat per
  // cycle, as the rates table gives.
  task automatic small_reads(int c);
    longint   rate[2];
    bit [7:0] qps[$];
    read_c    order[$];
    longint   start;
    longint   beats0;
    int       next_qp;
    int       npkts;
    int       most;
    longint   warm;
    string    name;
    rate = '{0, 0};
    watchdog = cycle + 100000;
    all_ready();
    set_tick(32'hFFFF);
    npkts = (c == 0) ? 1 : 4;
    warm = (c == 0) ? 3000 : 9000;
    most = (c == 0) ? 16 : 8;
    name = (c == 0) ? "small_read" : "full_pool_two_beat";
    for (int j = 0; j < ((c == 0) ? 32 : 64); j++) qps.push_back(8'((1 % slices) * 64 + j));
    open_all(qps, (c == 0) ? 2 : 1);
    next_qp = 0;
    if (c == 1) begin
      req_item_c it;
      for (int j = 0; j < most; j++)
        foreach (qps[i]) begin
          order.push_back(new_read(qps[i], npkts, npkts * 256, 0));
          it = post_read(order[order.size() - 1]);
        end
      wait_taken(it, 20000);
    end
    start = cycle;
    beats0 = 0;
    while (cycle < start + warm + 16000) begin
      @(negedge core_clk);
      for (int t = 0; t < qps.size() && req_queue.size() < 2; t++) begin
        bit [7:0] q;
        q = qps[next_qp];
        next_qp = (next_qp + 1) % qps.size();
        if (m.outstanding(q) < most) begin
          read_c r;
          r = new_read(q, npkts, npkts * ((c == 0) ? 512 : 256), 0);
          void'(post_read(r));
          order.push_back(r);
        end
      end
      while (rsp_queue.size() < 6 && head_sendable(order, 0)) begin
        void'(send(order[0], order[0].sent));
        order[0].sent++;
        if (order[0].sent == npkts) void'(order.pop_front());
      end
      for (int w = 0; w < 2; w++) begin
        if (cycle == start + warm + 12000 * w) beats0 = rsp_beats;
        if (cycle == start + warm + 12000 * w + 4000) rate[w] = (rsp_beats - beats0) * 1000 / 4000;
      end
    end
    $display("FIGURE %s_beats_per_kcycle %0d", name, rate[0]);
    $display("FIGURE %s_late_beats_per_kcycle %0d", name, rate[1]);
    while (order.size() > 0) begin
      @(negedge core_clk);
      while (rsp_queue.size() < 6 && head_sendable(order, 0)) begin
        void'(send(order[0], order[0].sent));
        order[0].sent++;
        if (order[0].sent == npkts) void'(order.pop_front());
      end
    end
    drain(40000, name);
    check_counters(name);
    if (rate[0] < 1000 || rate[1] < 1000)
      bench_fail($sformatf("%s: %0d and %0d beats per 1000 cycles in the two windows; one beat per cycle is specified", name, rate[0], rate[1]));
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rsp_tvalid = 1'b0;
    rsp_tdata = '0;
    rsp_tkeep = '0;
    rsp_tlast = 1'b0;
    rsp_tuser = '0;
    req_valid = 1'b0;
    req_op = 1'b0;
    req_qpi = '0;
    req_psn = '0;
    req_npkts = '0;
    req_pmtu = '0;
    req_host_addr = '0;
    req_remote_addr = '0;
    req_lkey = '0;
    req_rkey = '0;
    req_length = '0;
    req_last = 1'b0;
    hw_tready = 1'b0;
    ack_ready = 1'b0;
    retry_ready = 1'b0;
    cq_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;

    cycle = 0;
    core_judging = 0;
    ring_judging = 0;
    since_release = 0;
    core_abort = 0;
    ring_abort = 0;
    finished = 0;
    rsp_cur = null;
    rsp_beat = 0;
    rsp_idle_pct = 0;
    rsp_beats = 0;
    rsp_stalls = 0;
    rsp_headers = 0;
    last_classes = 0;
    req_cur = null;
    req_taken = 0;
    hw_pct = 100;
    ack_pct = 100;
    retry_pct = 100;
    cq_pct = 100;
    hw_low_until = 0;
    ack_low_until = 0;
    retry_low_until = 0;
    cq_low_until = 0;
    hw_taken = 0;
    ack_taken = 0;
    retry_taken = 0;
    cq_taken = 0;
    hw_last_cycle = -1;
    cq_first_valid = -1;
    hw_held = 0;
    ack_held = 0;
    retry_held = 0;
    cq_held = 0;
    hw_word = '0;
    ack_word = '0;
    retry_word = '0;
    cq_word = '0;
    responder_on = 0;
    responder_loss_pct = 0;
    responder_delay = 0;
    foreach (qp_code[i]) begin
      qp_code[i] = 1;
      qp_psn[i] = 0;
    end
    next_read_id = 1;
    next_host = 64'h0000_1000_0000;
    ring_cur = null;
    ring_byte = 0;
    ring_rx_count = 0;
    ring_idle_pct = 0;
    ring_out_pct = 100;
    next_ticket = 1;
    ring_out_held = 0;
    ring_out_word = '0;
    ring_cycle = 0;
    latency_max = 0;
    watchdog = 100000;
    traffic_epoch = 0;
    traffic_stop = 0;

    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    failures = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ring_phase_ns = rnd(0, 9000) / 1000.0;
    slices = 4;
    m = new(slices);

    // +test names one test or several joined by commas
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          tests.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
    end

    power_on();
    foreach (tests[i])
      if (!(tests[i] inside {"workload", "latency", "rates", "protocol", "retry", "flush", "pool",
                             "backpressure", "random", "resets", "ring", "slices", "fourstate",
                             "faults", "smallreads", "twobeat"}))
        bench_fail($sformatf("no test named %s", tests[i]));
    foreach (tests[i]) begin
      if (i > 0) drain(40000, $sformatf("end of %s", tests[i - 1]));
      current = tests[i];
      busy = 1;
      step++;
      wait (!busy);
    end

    // every pool entry is free again once the engine is idle
    if (!finished) begin
      drain(40000, "end of the run");
      check_pool_free(512);
    end
    keep_going = 0;
    if (!finished && failures > 0) bench_fail($sformatf("%0d failures", failures));
    if (!finished) begin
      finished = 1;
      $display("%s: %0d core cycles, %0d response beats, %0d host-write beats, %0d completions", test, cycle, rsp_beats, hw_taken, cq_taken);
      $display("BENCH PASS");
      $finish;
    end
  end

  // TESTS
  // Each test starts from an initial block of its own. The simulator then
  // builds one routine per test and not one for all, which compiles faster.
  initial forever begin @(step); if (current == "workload") begin test_workload(); busy = 0; end end
  initial forever begin @(step); if (current == "latency") begin test_latency(); busy = 0; end end
  initial forever begin @(step); if (current == "rates") begin test_rates(); busy = 0; end end
  initial forever begin @(step); if (current == "protocol") begin test_protocol(); busy = 0; end end
  initial forever begin @(step); if (current == "retry") begin test_retry(); busy = 0; end end
  initial forever begin @(step); if (current == "flush") begin test_flush(); busy = 0; end end
  initial forever begin @(step); if (current == "pool") begin test_pool(); busy = 0; end end
  initial forever begin @(step); if (current == "backpressure") begin test_backpressure(); busy = 0; end end
  initial forever begin @(step); if (current == "random") begin test_random(); busy = 0; end end
  initial forever begin @(step); if (current == "resets") begin test_resets(); busy = 0; end end
  initial forever begin @(step); if (current == "ring") begin test_ring(); busy = 0; end end
  initial forever begin @(step); if (current == "slices") begin test_slices(); busy = 0; end end
  initial forever begin @(step); if (current == "fourstate") begin test_fourstate(); busy = 0; end end
  initial forever begin @(step); if (current == "faults") begin test_faults(); busy = 0; end end
  initial forever begin @(step); if (current == "smallreads") begin small_reads(0); busy = 0; end end
  initial forever begin @(step); if (current == "twobeat") begin small_reads(1); busy = 0; end end

  // WATCHDOG
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 400000;
    #(limit_ns * 1.0);
    bench_fail("watchdog");
  end

endmodule
