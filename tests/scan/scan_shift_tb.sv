// Shifts a maximal-length sequence through every scan chain of a placed or final rre netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // SEQUENCE
  // Every chain takes its own stretch of one sequence from x^17 + x^14 + 1. Any 18
  // consecutive bits of it occur once per period and never as the complement of
  // another 18, so 18 snapshots tell every cell's true place in every chain.
  localparam int DEGREE    = 17;
  localparam int PERIOD    = (1 << DEGREE) - 1;
  localparam int SPACING   = PERIOD / CHAINS;
  localparam int SNAPSHOTS = DEGREE + 1;
  localparam int CYCLES    = LONGEST + SNAPSHOTS + 32;
  localparam int SHOWN     = 5;

  logic              core_clk   = 1'b0;
  logic              ring_clk   = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  rre dut (
    .core_clk,
    .ring_clk,
    .core_rst_n,
    .ring_rst_n,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out,
    `SCAN_TIED_INPUTS
  );

  bit stream [PERIOD];
  int taken        [CHAINS];  // edges of the chain's own clock so far
  int out_compared [CHAINS];
  int out_wrong    [CHAINS];
  int first_wrong_out [CHAINS];
  int cell_wrong   [CHAINS];
  int cell_unknown [CHAINS];
  bit [LONGEST-1:0] misplaced [CHAINS];

  function automatic bit pattern(int chain, int index);
    return stream[chain * SPACING + index];
  endfunction

  function automatic bit on_clock(int chain, bit core, bit ring);
    return ON_RING_CLOCK[chain] ? ring : core;
  endfunction

  // scan_out repeats the bit driven LENGTH edges earlier.
  function automatic void check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (taken[chain] >= LENGTH[chain]) begin
        logic expected;
        expected = pattern(chain, taken[chain] - LENGTH[chain]) ^ OUT_INVERTED[chain];
        out_compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (out_wrong[chain] < SHOWN) begin
            $display("chain %0d: scan_out is %b after %0d clocks, expected %b",
                     chain, scan_out[chain], taken[chain], expected);
          end
          if (out_wrong[chain] == 0) first_wrong_out[chain] = taken[chain];
          out_wrong[chain]++;
        end
      end
    end
  endfunction

  // Cell POSITION holds the bit driven POSITION + 1 edges earlier.
  function automatic void check_cells();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        expected = pattern(chain, taken[chain] - 1 - position) ^ CELL_INVERTED[chain][position];
        if (cell_state[chain][position] !== expected) begin
          if (cell_wrong[chain] < SHOWN) begin
            $display("chain %0d: cell %0d holds %b after %0d clocks, expected %b",
                     chain, position, cell_state[chain][position], taken[chain], expected);
          end
          misplaced[chain][position] = 1'b1;
          cell_wrong[chain]++;
          if ($isunknown(cell_state[chain][position])) cell_unknown[chain]++;
        end
      end
    end
  endfunction

  // One 10 ns cycle. Scan inputs change with both clocks low; core_clk rises 2 ns
  // into the cycle and ring_clk 2 ns later, each high for 5 ns.
  task automatic shift(bit core, bit ring, bit snapshot);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_clock(chain, core, ring)) scan_in[chain] = pattern(chain, taken[chain]);
    end
    #2 core_clk = core;
    #2 ring_clk = ring;
    #3 core_clk = 1'b0;
    #2 ring_clk = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_clock(chain, core, ring)) taken[chain]++;
    end
    check_outputs();
    if (snapshot) check_cells();
  endtask

  initial begin
    int failed;

    if (CYCLES + SNAPSHOTS > SPACING) begin
      $fatal(1, "scan_shift: chains of %0d cells need a longer sequence than %0d bits", LONGEST, PERIOD);
    end

    // SEQUENCE FROM A NONZERO SEED
    for (int index = 0; index < DEGREE; index++) begin
      stream[index] = $urandom_range(1);
    end
    stream[0] = 1'b1;
    for (int index = DEGREE; index < PERIOD; index++) begin
      stream[index] = stream[index - DEGREE] ^ stream[index - 3];
    end

    // BOTH CLOCKS
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      shift(1'b1, 1'b1, cycle >= LONGEST && cycle < LONGEST + SNAPSHOTS);
    end

    // ONE CLOCK AT A TIME
    // The chains of the other clock must hold, which no cell on the wrong clock does
    // for 18 cycles.
    for (int cycle = 0; cycle < SNAPSHOTS; cycle++) begin
      shift(1'b1, 1'b0, 1'b1);
    end
    for (int cycle = 0; cycle < SNAPSHOTS; cycle++) begin
      shift(1'b0, 1'b1, 1'b1);
    end

    // SUMMARY
    failed = 0;
    $display("chain clock     length polarity   clocks out_bits out_wrong cell_wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %s  %6d %s  %6d %8d %9d %10d", chain, ON_RING_CLOCK[chain] ? "ring_clk" : "core_clk",
               LENGTH[chain], OUT_INVERTED[chain] ? "inverted" : "straight", taken[chain],
               out_compared[chain], out_wrong[chain], cell_wrong[chain]);
      if (out_wrong[chain] != 0 || cell_wrong[chain] != 0 || out_compared[chain] < SNAPSHOTS) begin
        failed++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cell_wrong[chain] != 0) begin
        int first;
        for (first = 0; !misplaced[chain][first]; first++);
        $error("scan_shift: chain %0d has %0d cells wrong, the first at position %0d, in %0d of %0d cell checks (%0d unknown)",
               chain, $countones(misplaced[chain]), first, cell_wrong[chain], 3 * SNAPSHOTS * LENGTH[chain],
               cell_unknown[chain]);
      end
      if (out_wrong[chain] != 0) begin
        $error("scan_shift: chain %0d gives %0d of %0d scan_out bits wrong, the first after %0d clocks",
               chain, out_wrong[chain], out_compared[chain], first_wrong_out[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d cells, every cell in its recorded place",
               CHAINS, LENGTH.sum());
    end else begin
      $error("scan_shift: FAIL, %0d of %0d chains wrong", failed, CHAINS);
    end
    $finish;
  end

endmodule
