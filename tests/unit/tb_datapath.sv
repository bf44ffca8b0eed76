`include "unit_reference.svh"

module tb_datapath;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          pl_valid = 1'b0;
  logic          pl_ready;
  logic [1023:0] pl_data = '0;
  logic [6:0]    pl_bytes = '0;
  logic          pl_last = 1'b0;
  logic          beat_valid;
  logic          beat_ready;
  logic [1023:0] beat_data;
  logic          beat_last;
  logic [6:0]    beat_bytes;
  logic          dec_valid = 1'b0;
  logic          dec_ready;
  logic          dec_accept = 1'b0;
  logic [56:0]   dec_line = '0;
  logic [6:0]    dec_rotate = '0;
  logic [31:0]   dec_lkey = '0;
  logic [8:0]    dec_pool = '0;
  logic          dec_completes = 1'b0;
  logic          hw_tvalid;
  logic          hw_tready = 1'b0;
  logic [1023:0] hw_tdata;
  logic [127:0]  hw_tkeep;
  logic          hw_tlast;
  logic [96:0]   hw_tuser;
  logic          done_valid;
  logic          done_accept;
  logic [8:0]    done_pool;
  logic          done_completes;

  rre_payload u_payload (.*);
  rre_rotate u_rotate (.*);

  always #1 clk = ~clk;

  // STIMULUS STATE
  unit_packet packets [$];
  unit_line   expected_lines [$];
  unit_done   expected_dones [$];
  int decision_time [$];     // cycle at which each decision may be presented
  int presented [int];       // cycle at which each packet's first beat reached the payload input
  int beat_packet = 0;
  int beat_index = 0;
  int dec_packet = 0;
  int lines_total = 0;
  int lines_seen = 0;
  int errors = 0;
  int cycle = 0;
  int beat_gap = 0;          // percent of cycles without a new beat
  int header_latency = 6;    // cycles from the first beat at the payload input to its decision
  int header_jitter = 0;     // extra random cycles of decision latency
  int stall = 0;             // percent of cycles with hw_tready low
  bit stall_all = 1'b0;      // hw_tready low
  int exact_latency = -1;    // first line must leave this many cycles after its first beat
  int latency_checked = 0;
  int first_send = -1;
  int last_send = -1;
  int sends = 0;
  int ready_low = 0;         // cycles with pl_valid high and pl_ready low
  int fifo_writes = 0;
  int fifo_reads = 0;
  int fifo_peak = 0;
  bit fifo_last_length [129];

  logic          held_valid = 1'b0;
  logic [1023:0] held_data;
  logic [127:0]  held_keep;
  logic          held_last;
  logic [96:0]   held_user;

  function automatic void add_packet(int length, bit accept, bit [6:0] rotate);
    unit_packet packet;
    unit_done report;
    packet = new(length, accept, rotate);
    unit_expect_lines(packet, packets.size(), expected_lines);
    lines_total += packet.lines();
    report = new();
    report.accept = accept;
    report.pool = packet.pool;
    report.completes = packet.completes;
    report.lines_before = lines_total;
    expected_dones.push_back(report);
    packets.push_back(packet);
    decision_time.push_back(-1);
  endfunction

  // CYCLE MODEL
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // Probes of the FIFO for coverage
      if (u_payload.fifo_push) begin
        fifo_writes++;
        if (pl_last) fifo_last_length[u_payload.pl_bytes == 0 ? 128 : int'(u_payload.pl_bytes)] = 1'b1;
      end
      if (u_payload.drain) fifo_reads++;
      if (int'(u_payload.fifo_count) > fifo_peak) fifo_peak = int'(u_payload.fifo_count);
      if (pl_valid && !pl_ready) ready_low++;

      if (pl_valid && beat_index == 0 && !presented.exists(beat_packet)) begin
        presented[beat_packet] = cycle;
        decision_time[beat_packet] = cycle + header_latency + $urandom_range(header_jitter);
      end
      if (pl_valid && pl_ready) begin
        if (pl_last) begin
          beat_packet++;
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      if (dec_valid && dec_ready) dec_packet++;

      if (held_valid) begin
        if (!hw_tvalid || hw_tdata !== held_data || hw_tkeep !== held_keep || hw_tlast !== held_last || hw_tuser !== held_user) begin
          $display("ERROR cycle %0d: host-write beat changed while stalled", cycle);
          errors++;
        end
      end
      held_valid <= hw_tvalid && !hw_tready;
      held_data <= hw_tdata;
      held_keep <= hw_tkeep;
      held_last <= hw_tlast;
      held_user <= hw_tuser;

      if (hw_tvalid && hw_tready) begin
        if (exact_latency >= 0 && hw_tuser[96] && expected_lines.size() != 0) begin
          int waited;
          waited = cycle - presented[expected_lines[0].packet];
          latency_checked++;
          if (waited != exact_latency) begin
            $display("ERROR cycle %0d: first line of packet %0d left %0d cycles after its first beat, expected %0d",
                     cycle, expected_lines[0].packet, waited, exact_latency);
            errors++;
          end
        end
        errors += unit_check_line(expected_lines, hw_tdata, hw_tkeep, hw_tlast, hw_tuser, cycle);
        lines_seen++;
        sends++;
        if (first_send < 0) first_send = cycle;
        last_send = cycle;
      end

      if (done_valid) begin
        if (expected_dones.size() == 0) begin
          $display("ERROR cycle %0d: done report with none expected", cycle);
          errors++;
        end else begin
          unit_done report;
          report = expected_dones.pop_front();
          if (done_accept !== report.accept || done_pool !== report.pool || done_completes !== report.completes) begin
            $display("ERROR cycle %0d: done %b %h %b, expected %b %h %b", cycle, done_accept, done_pool, done_completes,
                     report.accept, report.pool, report.completes);
            errors++;
          end
          if (lines_seen < report.lines_before) begin
            $display("ERROR cycle %0d: done report before the packet's last line left", cycle);
            errors++;
          end
        end
      end
    end

    // Next beat, held until taken
    if (!(pl_valid && !pl_ready) || !rst_n) begin
      if (beat_packet < packets.size() && $urandom_range(99) >= beat_gap) begin
        pl_valid <= 1'b1;
        pl_data <= packets[beat_packet].beat_data(beat_index);
        pl_bytes <= packets[beat_packet].beat_bytes(beat_index);
        pl_last <= packets[beat_packet].beat_last(beat_index);
      end else begin
        pl_valid <= 1'b0;
      end
    end

    // Decisions in packet order, each from its header latency on
    if (!(dec_valid && !dec_ready) || !rst_n) begin
      if (dec_packet < packets.size() && decision_time[dec_packet] >= 0 && decision_time[dec_packet] <= cycle + 1) begin
        dec_valid <= 1'b1;
        dec_accept <= packets[dec_packet].accept;
        dec_line <= packets[dec_packet].line;
        dec_rotate <= packets[dec_packet].rotate;
        dec_lkey <= packets[dec_packet].lkey;
        dec_pool <= packets[dec_packet].pool;
        dec_completes <= packets[dec_packet].completes;
      end else begin
        dec_valid <= 1'b0;
      end
    end

    hw_tready <= !stall_all && $urandom_range(99) >= stall;
  end

  task automatic run_until_drained(string name);
    int start;
    start = cycle;
    while (expected_lines.size() != 0 || expected_dones.size() != 0 || beat_packet < packets.size()) begin
      @(posedge clk);
      if (cycle - start > 2000000) begin
        $display("ERROR: %s did not drain (%0d lines, %0d reports left)", name, expected_lines.size(), expected_dones.size());
        errors++;
        break;
      end
    end
    repeat (10) @(posedge clk);
    if (name != "") $display("%s: %0d packets so far, %0d lines so far, %0d cycles, FIFO %0d writes %0d reads peak %0d, errors %0d",
             name, packets.size(), lines_seen, cycle - start, fifo_writes, fifo_reads, fifo_peak, errors);
  endtask

  task automatic clear_counts();
    first_send = -1;
    sends = 0;
    ready_low = 0;
    fifo_writes = 0;
    fifo_reads = 0;
    fifo_peak = 0;
    latency_checked = 0;
  endtask

  // A hang is a failure
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $display("FAIL tb_datapath: watchdog");
    $finish;
  end

  initial begin
    int lines;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Latency of a lone packet: first beat in cycle 1, decision in 7, host write in 9
    clear_counts();
    exact_latency = 8;
    for (int n = 0; n < 200; n++) begin
      add_packet($urandom_range(1, 1024), 1'b1, 7'($urandom));
      run_until_drained("");
    end
    $display("lone packets: latency checked on %0d packets", latency_checked);
    if (latency_checked != 200) begin
      $display("ERROR: latency checked on %0d of 200 packets", latency_checked);
      errors++;
    end

    // Aligned stream with decisions up to two cycles late: one beat a cycle, no FIFO
    for (int extra = 0; extra < 4; extra++) begin
      clear_counts();
      header_latency = 6 + (extra < 3 ? extra : 0);
      header_jitter = extra < 3 ? 0 : 2;
      exact_latency = extra < 3 ? 8 + extra : -1;
      lines = 0;
      for (int n = 0; n < 1500; n++) begin
        int length;
        length = $urandom_range(129, 1024);
        add_packet(length, 1'b1, 7'd0);
        lines += (length + 127) / 128;
      end
      run_until_drained("aligned stream");
      $display("aligned stream, decision %0d to %0d cycles after the beat: %0d lines in %0d cycles, pl_ready low %0d cycles",
               header_latency, header_latency + header_jitter, sends, last_send - first_send + 1, ready_low);
      if (sends != lines || ready_low != 0 || fifo_writes != 0 || (exact_latency >= 0 && (last_send - first_send + 1 != lines || latency_checked != 1500))) begin
        $display("ERROR: aligned stream lost its rate");
        errors++;
      end
    end
    header_latency = 6;
    header_jitter = 0;
    exact_latency = -1;

    // Short last beats of every length through a full FIFO under host-write stalls
    clear_counts();
    foreach (fifo_last_length[i]) fifo_last_length[i] = 1'b0;
    for (int round = 0; round < 3; round++) begin
      for (int last = 1; last <= 128; last++) begin
        add_packet(128 * (round % 2) + last, ($urandom_range(3) != 0), 7'($urandom));
      end
    end
    fork
      begin
        for (int burst = 0; burst < 12; burst++) begin
          stall_all = 1'b1;
          repeat (150) @(posedge clk);
          stall_all = 1'b0;
          repeat ($urandom_range(5, 60)) @(posedge clk);
        end
      end
      run_until_drained("FIFO under stalls");
    join
    for (int i = 1; i <= 128; i++) begin
      if (!fifo_last_length[i]) begin
        $display("ERROR: no last beat of %0d bytes went through the FIFO", i);
        errors++;
      end
    end
    if (fifo_peak != 64 || ready_low == 0) begin
      $display("ERROR: the FIFO never filled (peak %0d)", fifo_peak);
      errors++;
    end

    // Random traffic with drops, gaps, late decisions and stalls
    clear_counts();
    beat_gap = 10;
    header_jitter = 12;
    stall = 25;
    for (int n = 0; n < 3000; n++) begin
      add_packet($urandom_range(1, 4096), $urandom_range(99) < 70, 7'($urandom));
    end
    run_until_drained("random traffic");
    if (fifo_writes == 0) begin
      $display("ERROR: random traffic never used the FIFO");
      errors++;
    end

    // Misaligned 256-byte packets: rate recorded
    clear_counts();
    beat_gap = 0;
    header_jitter = 0;
    stall = 0;
    for (int n = 0; n < 1000; n++) begin
      add_packet(256, 1'b1, 7'd64);
    end
    run_until_drained("misaligned 256-byte packets");
    $display("misaligned 256-byte packets: 2000 beats, %0d lines in %0d cycles", sends, last_send - first_send + 1);

    if (errors == 0) begin
      $display("PASS tb_datapath: %0d packets, %0d lines", packets.size(), lines_seen);
    end else begin
      $display("FAIL tb_datapath: %0d errors", errors);
    end
    $finish;
  end

endmodule
