module tb_wrappers;

  logic clk = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;

  // SRAM WRAPPER ON EACH MACRO
  // Random accesses against a model: a write replaces the word, a read returns it
  // in the next cycle, and a write returns the old word.
  for (genvar g = 0; g < 4; g++) begin : gen_sram
    localparam int DEPTH = g < 2 ? 64 : 256;
    localparam int WIDTH = g == 0 ? 28 : g == 3 ? 128 : 256;
    localparam int ABITS = $clog2(DEPTH);

    logic             ce = 1'b0;
    logic             we = 1'b0;
    logic [ABITS-1:0] addr = '0;
    logic [WIDTH-1:0] wdata = '0;
    logic [WIDTH-1:0] rdata;
    logic [WIDTH-1:0] model [DEPTH];
    bit               written [DEPTH];
    logic [WIDTH-1:0] expected;
    bit               check = 1'b0;
    int               reads = 0;

    rre_sram #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_sram (.*);

    always @(posedge clk) begin
      if (check && rdata !== expected) begin
        $display("ERROR sram %0dx%0d: read %h, expected %h", DEPTH, WIDTH, rdata, expected);
        errors++;
      end
      check <= ce && written[addr];
      expected <= model[addr];
      if (ce && written[addr]) reads++;
      if (ce && we) begin
        model[addr] = wdata;
        written[addr] = 1'b1;
      end
      ce <= $urandom_range(3) != 0;
      we <= $urandom_range(2) == 0;
      addr <= ABITS'($urandom_range(DEPTH - 1));
      wdata <= WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  end

  // SYNCHRONIZER
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic [2:0] sync_history [3];

  rre_sync #(.WIDTH(3)) u_sync (.clk(clk), .rst_n(sync_rst_n), .d(sync_d), .q(sync_q));

  logic sync_was_reset = 1'b0;

  always @(posedge clk) begin
    if (sync_rst_n && sync_q !== sync_history[1]) begin
      $display("ERROR sync: %b, expected %b", sync_q, sync_history[1]);
      errors++;
    end
    if (!sync_rst_n && sync_was_reset && sync_q !== 3'd0) begin
      $display("ERROR sync: %b in reset", sync_q);
      errors++;
    end
    sync_was_reset <= !sync_rst_n;
    sync_history[1] <= sync_rst_n ? sync_history[0] : 3'd0;
    sync_history[0] <= sync_rst_n ? sync_d : 3'd0;
    sync_d <= 3'($urandom);
  end

  // RESET SYNCHRONIZER
  logic reset_in = 1'b0;
  logic test_mode = 1'b0;
  logic reset_out;
  logic [2:0] reset_ports;

  rre_reset_sync #(.PORTS(3)) u_reset_sync (
    .clk(clk), .rst_n_in(reset_in), .test_mode(test_mode), .rst_n_out(reset_out), .port_rst_n(reset_ports)
  );

  // The copies for the port gates must follow the main output exactly
  task automatic check_reset(logic value, string what);
    if (reset_out !== value || reset_ports !== {3{value}}) begin
      $display("ERROR reset sync: %s gives %b, ports %b", what, reset_out, reset_ports);
      errors++;
    end
  endtask

  // A hang is a failure
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $display("FAIL tb_wrappers: watchdog");
    $finish;
  end

  initial begin
    repeat (3) @(posedge clk);
    sync_rst_n <= 1'b1;

    // Release after two edges, assertion between edges
    for (int n = 0; n < 20; n++) begin
      #0.3;
      reset_in = 1'b0;
      #0.1;
      check_reset(1'b0, "assertion between edges");
      repeat ($urandom_range(1, 4)) @(posedge clk);
      #0.3;
      reset_in = 1'b1;
      @(posedge clk);
      #0.1;
      check_reset(1'b0, "one edge after release");
      @(posedge clk);
      #0.1;
      check_reset(1'b1, "two edges after release");
      repeat ($urandom_range(1, 5)) @(posedge clk);
    end

    // Test mode passes the pin through
    test_mode = 1'b1;
    #0.3;
    reset_in = 1'b0;
    #0.1;
    check_reset(1'b0, "test mode, pin low");
    reset_in = 1'b1;
    #0.1;
    check_reset(1'b1, "test mode, pin high");
    test_mode = 1'b0;

    repeat (5000) @(posedge clk);
    sync_rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    sync_rst_n <= 1'b1;
    repeat (3000) @(posedge clk);

    if (gen_sram[0].reads < 100 || gen_sram[1].reads < 100 || gen_sram[2].reads < 100 || gen_sram[3].reads < 100) begin
      $display("ERROR: too few checked SRAM reads");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_wrappers: SRAM reads checked %0d %0d %0d %0d", gen_sram[0].reads, gen_sram[1].reads,
               gen_sram[2].reads, gen_sram[3].reads);
    end else begin
      $display("FAIL tb_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
