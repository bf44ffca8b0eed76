module tb_csr;

  localparam int NODE = 5;
  localparam int SLICES = 3;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [7:0]  ring_out_data;
  logic [2:0]  cfg_retry_limit;
  logic [15:0] cfg_timer_tick;
  logic        evt_accepted = 1'b0;
  logic        evt_duplicate = 1'b0;
  logic        evt_stray = 1'b0;
  logic        evt_stale = 1'b0;
  logic        evt_error = 1'b0;
  logic        evt_refused = 1'b0;
  logic        evt_reissued = 1'b0;
  logic        evt_completed = 1'b0;
  logic        sts_cleared = 1'b1;
  logic [9:0]  sts_pool_free = 10'h2a5;

  rre_csr #(.RING_NODE(NODE), .SLICES(SLICES)) dut (.*);

  // Core at 1.4 GHz, ring at 100 MHz with an unrelated phase
  always #0.357 core_clk = ~core_clk;
  // A hang is a failure
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $display("FAIL tb_csr: watchdog");
    $finish;
  end

  initial begin
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  // RING ENDS
  byte unsigned send_bytes [$];
  byte unsigned expect_bytes [$];
  int in_gap = 0;            // percent of ring cycles without a new byte
  int out_stall = 0;         // percent of ring cycles with ring_out_ready low
  int errors = 0;
  int received = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (ring_in_valid && ring_in_ready) void'(send_bytes.pop_front());
      if (ring_out_valid && ring_out_ready) begin
        received++;
        if (expect_bytes.size() == 0) begin
          $display("ERROR %t: ring byte %h with none expected", $time, ring_out_data);
          errors++;
        end else begin
          byte unsigned expected;
          expected = expect_bytes.pop_front();
          if (ring_out_data !== expected) begin
            $display("ERROR %t: ring byte %h, expected %h", $time, ring_out_data, expected);
            errors++;
          end
        end
      end
    end
    if (!(ring_in_valid && !ring_in_ready) || !ring_rst_n) begin
      if (send_bytes.size() != 0 && ring_rst_n && $urandom_range(99) >= in_gap) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= send_bytes[0];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= $urandom_range(99) >= out_stall;
  end

  bit carry_met_read = 1'b0;

  always @(posedge core_clk) begin
    if (dut.read_phase && dut.read_wait) carry_met_read = 1'b1;
  end

  // REGISTER MODEL
  logic [2:0]  model_limit = 3'd7;
  logic [15:0] model_tick = 16'h0400;
  int          model_count [8];
  int          events_sent [8];

  function automatic logic [31:0] model_access(bit write, byte unsigned address, logic [31:0] data);
    logic [31:0] value;
    if (write) begin
      if (address == 8'h01) model_limit = data[2:0];
      if (address == 8'h02) model_tick = data[15:0];
      if (address >= 8'h10 && address <= 8'h17) model_count[address - 8'h10] = 0;
    end
    case (address)
      8'h00: value = 32'h5252_4501;
      8'h01: value = {29'd0, model_limit};
      8'h02: value = {16'd0, model_tick};
      8'h03: value = {6'd0, sts_pool_free, 12'd0, 3'(SLICES), sts_cleared};
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: value = 32'(model_count[address - 8'h10]);
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic void queue_frame(byte unsigned header, byte unsigned address, logic [31:0] data, bit answered);
    send_bytes.push_back(header);
    send_bytes.push_back(address);
    for (int b = 0; b < 4; b++) send_bytes.push_back(data[8 * b +: 8]);
    if (answered) begin
      logic [31:0] value;
      value = model_access(header[6], address, data);
      expect_bytes.push_back({1'b1, header[6], 6'(NODE)});
      expect_bytes.push_back(address);
      for (int b = 0; b < 4; b++) expect_bytes.push_back(value[8 * b +: 8]);
    end else begin
      expect_bytes.push_back(header);
      expect_bytes.push_back(address);
      for (int b = 0; b < 4; b++) expect_bytes.push_back(data[8 * b +: 8]);
    end
  endfunction

  function automatic void queue_read(byte unsigned address);
    queue_frame({2'b00, 6'(NODE)}, address, $urandom, 1'b1);
  endfunction

  function automatic void queue_write(byte unsigned address, logic [31:0] data);
    queue_frame({2'b01, 6'(NODE)}, address, data, 1'b1);
  endfunction

  // A frame for another node, or a response that passes
  function automatic void queue_passing();
    byte unsigned header;
    header = 8'($urandom);
    if (!header[7] && header[5:0] == 6'(NODE)) header[7] = 1'b1;
    queue_frame(header, 8'($urandom), $urandom, 1'b0);
  endfunction

  task automatic wait_drained(string name);
    int waited;
    waited = 0;
    while (send_bytes.size() != 0 || expect_bytes.size() != 0 || ring_in_valid) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200000) begin
        $display("ERROR: %s did not finish, %0d bytes to send, %0d expected", name, send_bytes.size(), expect_bytes.size());
        errors++;
        send_bytes.delete();
        expect_bytes.delete();
        break;
      end
    end
    repeat (4) @(posedge ring_clk);
    $display("%s: %0d bytes received, errors %0d", name, received, errors);
  endtask

  // EVENTS
  task automatic send_events(int cycles);
    @(posedge core_clk);
    for (int n = 0; n < cycles; n++) begin
      logic [7:0] pulse;
      pulse = 8'($urandom) & 8'($urandom);
      {evt_completed, evt_reissued, evt_refused, evt_error, evt_stale, evt_stray, evt_duplicate, evt_accepted} <= pulse;
      for (int c = 0; c < 8; c++) begin
        model_count[c] += int'(pulse[c]);
        events_sent[c] += int'(pulse[c]);
      end
      @(posedge core_clk);
    end
    {evt_completed, evt_reissued, evt_refused, evt_error, evt_stale, evt_stray, evt_duplicate, evt_accepted} <= '0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic check_config(string name);
    if (cfg_retry_limit !== model_limit || cfg_timer_tick !== model_tick) begin
      $display("ERROR %s: configuration %0d %h, expected %0d %h", name, cfg_retry_limit, cfg_timer_tick, model_limit, model_tick);
      errors++;
    end
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    model_limit = 3'd7;
    model_tick = 16'h0400;
    foreach (model_count[c]) model_count[c] = 0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (3) @(posedge ring_clk);

    // Reset values and plain accesses
    check_config("reset values");
    queue_read(8'h00);
    queue_read(8'h01);
    queue_read(8'h02);
    queue_read(8'h03);
    for (int a = 8'h10; a <= 8'h17; a++) queue_read(8'(a));
    queue_read(8'h04);
    queue_read(8'h18);
    queue_read(8'hff);
    wait_drained("reads after reset");

    queue_write(8'h01, 32'h0000_0005);
    queue_write(8'h02, 32'habcd_1234);
    wait_drained("writes");
    check_config("after writes");
    queue_write(8'h01, 32'hffff_fffa);
    queue_write(8'h00, 32'h1234_5678);
    queue_write(8'h03, 32'hffff_ffff);
    queue_write(8'h04, 32'hffff_ffff);
    queue_write(8'h80, 32'hffff_ffff);
    queue_read(8'h00);
    queue_read(8'h01);
    queue_read(8'h04);
    wait_drained("writes to read-only and unused addresses");
    check_config("after ignored writes");

    // Counters count pulses, including back to back, and clear on a write
    send_events(3000);
    for (int a = 8'h10; a <= 8'h17; a++) queue_read(8'(a));
    wait_drained("counters");
    for (int a = 8'h10; a <= 8'h17; a += 2) queue_write(8'(a), $urandom);
    wait_drained("counter clears");
    send_events(500);
    for (int a = 8'h10; a <= 8'h17; a++) queue_read(8'(a));
    wait_drained("counters after clears");

    // Carry into the upper half, with a read that meets it pending
    queue_write(8'h10, '0);
    wait_drained("counter clear before the carry");
    @(posedge core_clk);
    evt_accepted <= 1'b1;
    repeat (65535) @(posedge core_clk);
    evt_accepted <= 1'b0;
    model_count[0] = 65535;
    repeat (4) @(posedge core_clk);
    queue_read(8'h10);
    wait_drained("counter below the carry");
    model_count[0] = 65536;
    queue_read(8'h10);
    // The event is driven between edges so that its carry lands in the read cycle
    wait (dut.access_start);
    @(negedge core_clk);
    evt_accepted = 1'b1;
    @(negedge core_clk);
    evt_accepted = 1'b0;
    wait_drained("read with the carry pending");
    if (!carry_met_read) begin
      $display("ERROR: the read never met a pending carry");
      errors++;
    end

    // Frames for other nodes pass in order around the answered ones, with gaps and stalls
    in_gap = 30;
    out_stall = 40;
    for (int n = 0; n < 400; n++) begin
      case ($urandom_range(3))
        0: queue_read(8'($urandom_range(0, 23)));
        1: queue_write(8'($urandom_range(0, 3)), $urandom);
        default: queue_passing();
      endcase
    end
    wait_drained("mixed frames");
    check_config("after mixed frames");
    in_gap = 0;
    out_stall = 0;
    for (int n = 0; n < 100; n++) queue_passing();
    begin
      time start;
      start = $time;
      wait_drained("passing rate");
      if ($time - start > 640 * 10) begin
        $display("ERROR: 600 passing bytes took %0d ring cycles", ($time - start) / 10);
        errors++;
      end
    end

    // Ring reset in the middle of frames: partial frames are lost on both sides
    queue_passing();
    for (int b = 0; b < 3; b++) void'(send_bytes.pop_back());
    for (int b = 0; b < 3; b++) void'(expect_bytes.pop_back());
    wait_drained("part of a passing frame");
    ring_reset(4);
    send_bytes.push_back({2'b00, 6'(NODE)});
    send_bytes.push_back(8'h01);
    while (send_bytes.size() != 0 || ring_in_valid) @(posedge ring_clk);
    ring_reset(4);
    queue_read(8'h00);
    queue_passing();
    queue_read(8'h02);
    wait_drained("after ring resets in mid-frame");

    // Ring reset while the access crosses: the response is dropped, the write still lands
    queue_write(8'h01, 32'h0000_0003);
    expect_bytes.delete();
    wait (dut.u_node.state == 2'd2);
    ring_reset(4);
    repeat (20) @(posedge ring_clk);
    queue_read(8'h01);
    wait_drained("after a ring reset in mid-access");
    check_config("after a ring reset in mid-access");

    // Core reset while the access crosses: it is performed after the reset
    send_bytes.push_back({2'b00, 6'(NODE)});
    send_bytes.push_back(8'h01);
    for (int b = 0; b < 4; b++) send_bytes.push_back(8'h00);
    wait (dut.read_phase);
    core_reset(60);
    expect_bytes.push_back({2'b10, 6'(NODE)});
    expect_bytes.push_back(8'h01);
    expect_bytes.push_back(8'h07);
    for (int b = 0; b < 3; b++) expect_bytes.push_back(8'h00);
    wait_drained("read with a core reset in mid-access");

    queue_write(8'h02, 32'h0000_0077);
    wait (dut.access_ack);
    core_reset(60);
    model_tick = 16'h0077;
    wait_drained("write with a core reset in mid-access");
    check_config("after a core reset in mid-access");

    // Access in the first cycles after each reset
    ring_reset(4);
    queue_read(8'h00);
    wait_drained("read right after a ring reset");
    fork
      core_reset(60);
      begin
        wait (!core_rst_n);
        queue_read(8'h02);
      end
    join
    wait_drained("read issued during a core reset");

    if (events_sent[0] == 0 || received < 2000) begin
      $display("ERROR: the bench did too little (%0d bytes)", received);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_csr: %0d ring bytes", received);
    end else begin
      $display("FAIL tb_csr: %0d errors", errors);
    end
    $finish;
  end

endmodule
