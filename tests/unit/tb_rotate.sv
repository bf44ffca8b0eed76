`include "unit_reference.svh"

module tb_rotate;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          beat_valid = 1'b0;
  logic          beat_ready;
  logic [1023:0] beat_data = '0;
  logic          beat_last = 1'b0;
  logic [6:0]    beat_bytes = '0;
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

  rre_rotate dut (.*);

  always #1 clk = ~clk;

  // STIMULUS STATE
  unit_packet packets [$];
  unit_line   expected_lines [$];
  unit_done   expected_dones [$];
  int beat_packet = 0;
  int beat_index = 0;
  int dec_packet = 0;
  int lines_total = 0;
  int lines_seen = 0;
  int errors = 0;
  int cycle = 0;
  int beat_gap = 0;          // percent of cycles without a new beat
  int dec_gap = 0;           // percent of cycles without a new decision
  int stall = 0;             // percent of cycles with hw_tready low
  int first_send = -1;
  int last_send = -1;
  int sends = 0;
  int first_taken [int];
  int latency_checked = 0;
  bit exact_latency = 1'b0;  // beats, decisions and the port never wait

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
  endfunction

  // CYCLE MODEL
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (beat_valid && beat_ready) begin
        if (beat_index == 0) first_taken[beat_packet] = cycle;
        if (beat_last) begin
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
        if (expected_lines.size() != 0 && hw_tuser[96] && first_taken.exists(expected_lines[0].packet)) begin
          latency_checked++;
          if (cycle - first_taken[expected_lines[0].packet] < 2 || (exact_latency && cycle - first_taken[expected_lines[0].packet] != 2)) begin
            $display("ERROR cycle %0d: first line after %0d cycles", cycle, cycle - first_taken[expected_lines[0].packet]);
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
    if (!(beat_valid && !beat_ready) || !rst_n) begin
      if (beat_packet < packets.size() && $urandom_range(99) >= beat_gap) begin
        beat_valid <= 1'b1;
        beat_data <= packets[beat_packet].beat_data(beat_index);
        beat_last <= packets[beat_packet].beat_last(beat_index);
        beat_bytes <= packets[beat_packet].beat_bytes(beat_index);
      end else begin
        beat_valid <= 1'b0;
      end
    end

    // Next decision, held until taken
    if (!(dec_valid && !dec_ready) || !rst_n) begin
      if (dec_packet < packets.size() && $urandom_range(99) >= dec_gap) begin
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

    hw_tready <= $urandom_range(99) >= stall;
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
    $display("%s: %0d packets so far, %0d lines so far, %0d cycles, errors %0d", name, packets.size(), lines_seen, cycle - start, errors);
  endtask

  task automatic measure(string name, int lines, int beats, bit must_be_full);
    first_send = -1;
    sends = 0;
    run_until_drained(name);
    $display("%s: %0d beats in, %0d lines out in %0d cycles", name, beats, sends, last_send - first_send + 1);
    if (sends != lines) begin
      $display("ERROR: %s sent %0d lines, expected %0d", name, sends, lines);
      errors++;
    end
    if (must_be_full && last_send - first_send + 1 != sends) begin
      $display("ERROR: %s has bubbles", name);
      errors++;
    end
  endtask

  // A hang is a failure
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $display("FAIL tb_rotate: watchdog");
    $finish;
  end

  initial begin
    int lines;
    int beats;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Every offset with every last-beat length, one beat and then two or three
    for (int r = 0; r < 128; r++) begin
      for (int last = 1; last <= 128; last++) begin
        add_packet(last, 1'b1, 7'(r));
      end
    end
    run_until_drained("offsets x lengths, one beat");

    beat_gap = 20;
    dec_gap = 20;
    stall = 30;
    for (int r = 0; r < 128; r++) begin
      for (int last = 1; last <= 128; last++) begin
        add_packet(128 * (1 + (r + last) % 2) + last, 1'b1, 7'(r));
      end
    end
    run_until_drained("offsets x lengths, two and three beats, stalls");

    // Dropped packets among accepted ones, with stalls
    for (int n = 0; n < 3000; n++) begin
      add_packet($urandom_range(1, 4096), $urandom_range(99) < 60, 7'($urandom));
    end
    run_until_drained("mixed drops, stalls");

    // Long host-write stall behind a run of dropped packets
    stall = 100;
    for (int n = 0; n < 40; n++) begin
      add_packet($urandom_range(1, 600), n % 3 == 0, 7'($urandom));
    end
    repeat (400) @(posedge clk);
    stall = 0;
    run_until_drained("long stall");

    // Aligned buffers: one line per beat, no bubbles, first line two cycles after its beat
    beat_gap = 0;
    dec_gap = 0;
    stall = 0;
    latency_checked = 0;
    exact_latency = 1'b1;
    lines = 0;
    beats = 0;
    for (int n = 0; n < 2000; n++) begin
      int length;
      length = $urandom_range(1, 512);
      add_packet(length, 1'b1, 7'd0);
      lines += (length + 127) / 128;
      beats += (length + 127) / 128;
    end
    measure("aligned rate", lines, beats, 1'b1);
    exact_latency = 1'b0;
    if (latency_checked < 1000) begin
      $display("ERROR: latency checked on %0d packets only", latency_checked);
      errors++;
    end

    // Misaligned 256-byte packets: rate recorded
    lines = 0;
    beats = 0;
    for (int n = 0; n < 2000; n++) begin
      add_packet(256, 1'b1, 7'd64);
      lines += 3;
      beats += 2;
    end
    measure("misaligned 256-byte packets", lines, beats, 1'b0);

    // Drops alone go at one beat a cycle
    lines = 0;
    beats = 0;
    for (int n = 0; n < 500; n++) begin
      add_packet(512, 1'b0, 7'($urandom));
      beats += 4;
    end
    begin
      int start;
      start = cycle;
      run_until_drained("dropped packets");
      if (cycle - start > beats + 40) begin
        $display("ERROR: %0d dropped beats took %0d cycles", beats, cycle - start);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_rotate: %0d packets, %0d lines", packets.size(), lines_seen);
    end else begin
      $display("FAIL tb_rotate: %0d errors", errors);
    end
    $finish;
  end

endmodule
