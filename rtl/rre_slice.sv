// Context, read entries and header classification of 64 QPs.
module rre_slice
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    cleared,

  // Scan, stitched at layout
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  // Headers from ingress, even slot
  input  logic                    disp_valid,
  input  logic [ROW_W-1:0]        disp_row,
  input  logic [ROWS-1:0]         disp_rows,        // disp_row as one hot
  input  logic [PSN_W-1:0]        disp_psn,
  input  logic [1:0]              disp_opcode,
  input  logic                    disp_error,

  // Context and row control from retire, odd slot
  input  logic                    ctl_valid,
  input  logic                    ctl_read,
  input  logic                    ctl_flush,
  input  logic                    ctl_open,
  input  logic                    ctl_walk,
  input  logic                    ctl_write,
  input  logic [ROW_W-1:0]        ctl_row,
  input  logic [CTX_W-1:0]        ctl_context,
  input  logic [1:0]              ctl_mark,
  input  logic [ENTRY_USED_W-1:0] ctl_entry,
  output logic                    reg_open,
  output logic [4:0]              seq_count,

  // Retirement row reads from retire, in an even slot that no header takes
  input  logic                    walk_valid,
  input  logic [ROW_W-1:0]        walk_row,
  output logic [2:0]              reg_pmtu,
  output logic [3:0]              walk_head,
  output logic [4:0]              walk_count,
  output logic [ENTRIES-1:0][WALK_W-1:0] walk_entries,
  output logic [63:0]             busy_rows,
  input  logic [ROW_W-1:0]        query_row,
  output logic                    query_full,
  input  logic                    free_valid,
  input  logic [ROW_W-1:0]        free_row,

  // Results toward the pool, pool read slot
  output logic                    res_refused,
  output logic                    res_error,
  output logic                    res_stray,
  output logic                    res_hit,
  output logic [POOL_W-1:0]       res_pool,
  output logic [OFFSET_W-1:0]     res_offset,
  output logic [NPKTS_W-1:0]      res_distance,     // PSN minus expected, 64 when further
  output logic                    res_ahead,
  output logic [2:0]              res_pmtu
);

  // The layout swaps in scan flops and stitches them into two segments.
  assign scan_out = '0;

  // SLOT PHASE
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // CONTEXT CLEAR AFTER RESET
  logic              clearing;
  logic [ROW_W-1:0]  clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      clearing <= clear_row != ROW_W'(ROWS - 1);
    end
  end

  assign cleared = !clearing;

  // MEMORIES
  logic                  a_ce;
  logic                  a_we;
  logic [ROW_W-1:0]      a_addr;
  logic [CTX_W-1:0]      a_wdata;
  logic [CTX_W-1:0]      a_rdata;
  logic                  b_ce;
  logic                  b_we;
  logic [ROW_W-1:0]      b_addr;
  logic [CTX_W-1:0]      b_wdata;
  logic [CTX_W-1:0]      b_rdata;
  logic                  row_ce;
  logic                  row_we;
  logic [ROW_W-1:0]      row_addr;
  logic [ROW_BITS-1:0]   row_wdata;
  logic [ROW_BITS-1:0]   row_rdata;

  rre_sram #(.DEPTH(64), .WIDTH(CTX_W)) u_context_a (
    .clk   (clk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata)
  );

  rre_sram #(.DEPTH(64), .WIDTH(CTX_W)) u_context_b (
    .clk   (clk),
    .ce    (b_ce),
    .we    (b_we),
    .addr  (b_addr),
    .wdata (b_wdata),
    .rdata (b_rdata)
  );

  for (genvar m = 0; m < 3; m++) begin : gen_row
    rre_sram #(.DEPTH(64), .WIDTH(256)) u_row (
      .clk   (clk),
      .ce    (row_ce),
      .we    (row_we),
      .addr  (row_addr),
      .wdata (row_wdata[256 * m +: 256]),
      .rdata (row_rdata[256 * m +: 256])
    );
  end

  // PER-QP FLIP-FLOPS
  logic [ENTRIES-1:0] entry_valid [ROWS];
  logic [3:0]         ring_head [ROWS];
  logic [4:0]         ring_count [ROWS];
  logic [ROWS-1:0]    fresh;

  // HEADER STAGE 1, CAPTURED WITH THE READ
  logic                 p1_valid;
  logic [ROW_W-1:0]     p1_row;
  logic [ENTRIES-1:0]   p1_entries;
  logic                 p1_fresh;
  logic [PSN_W-1:0]     p1_psn;
  logic [PSN_W-1:0]     p1_psn_next;
  logic [PSN_W-7:0]     p1_psn_high_prev;
  logic                 p1_first_ok;      // first or only, allowed at offset 0
  logic                 p1_last_ok;       // last or only, allowed at the last offset
  logic                 p1_error;

  // Copies of the PSN for the range test, one for each two entries
  localparam int COPIES = 8;
  logic [COPIES-1:0][PSN_W-1:0]  test_psn;
  logic [COPIES-1:0][PSN_W-7:0]  test_high_prev;

  // HEADER STAGE 2, MEMORY WORDS
  logic [PSN_W-1:0]        row_start [ENTRIES];
  logic [OFFSET_W-1:0]     row_end [ENTRIES];
  logic [POOL_W-1:0]       row_pool [ENTRIES];
  logic [PSN_W-1:0]        context_a;
  logic [CTX_W-1:0]        context_b;
  logic                    bypass_hit;
  logic [PSN_W-1:0]        bypass_expected;
  logic [8:0]              bypass_flags;

  // HEADER STAGE 3, CLASSIFICATION
  logic                    res_valid;
  logic [ROW_W-1:0]        res_row;
  logic                    res_at_or_ahead;
  logic [PSN_W-1:0]        res_expected;     // expected PSN before this header
  logic [PSN_W-1:0]        res_psn_next;
  logic [PSN_W-1:0]        expected_final;

  // ROW COPY FOR RETIRE
  logic                    reg_pending;
  logic                    reg_append;       // the copy is a registration's
  logic                    reg_flush;        // the copy is a flush's
  logic                    reg_walk;
  logic [CTX_W-1:0]        reg_context;
  logic [3:0]              reg_head;
  logic [4:0]              reg_count;
  logic [ENTRIES-1:0]      reg_tail;         // the slot that an append takes
  logic [ENTRIES-1:0]      reg_held;         // slots inside the ring
  logic [ENTRIES-1:0][ENTRY_KEPT_W-1:0] reg_word;

  // CONTROL STROBES
  logic                    header_read;
  logic                    flush_now;
  logic                    open_now;
  logic                    row_read_now;
  logic                    row_write_now;
  logic                    append_now;
  logic                    walk_take;

  assign header_read = !odd && disp_valid;
  assign walk_take = !odd && walk_valid && !disp_valid;
  assign flush_now = odd && ctl_valid && ctl_flush;
  assign open_now = flush_now && ctl_open;
  assign row_read_now = odd && ctl_valid && (ctl_read || ctl_flush || ctl_walk);
  assign row_write_now = odd && ctl_valid && ctl_write;
  assign append_now = row_write_now && reg_append;

  // MEMORY PORTS
  // Headers own the even cycle, and a retirement row read takes one that no header
  // wants. Context A takes the expected PSN in the odd cycle of the next pair; B and
  // the rows serve retire in the odd cycle.
  logic [ROW_W-1:0] even_row;

  assign even_row = disp_valid ? disp_row : walk_row;

  assign a_ce = odd ? res_valid : disp_valid;
  assign a_we = odd;
  assign a_addr = odd ? res_row : disp_row;
  assign a_wdata = {4'd0, expected_final};

  assign b_ce = clearing || (odd ? ctl_valid && (ctl_read || ctl_flush || ctl_walk) : disp_valid || walk_take);
  assign b_we = clearing || flush_now;
  assign b_addr = clearing ? clear_row : (odd ? ctl_row : even_row);
  assign b_wdata = clearing ? '0 : ctl_context;

  assign row_ce = odd ? row_read_now || row_write_now : disp_valid || walk_take;
  assign row_we = row_write_now;
  assign row_addr = odd ? ctl_row : even_row;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_wdata[ENTRY_W * e +: ENTRY_W] = {(ENTRY_W - ENTRY_KEPT_W)'(0), reg_word[e]};
    end
  end

  // ENTRY VALID BITS, RING POINTERS, FRESH BITS
  // Retire frees heads in even cycles and appends or flushes in odd ones, so one row
  // changes at a time. A flush clears the valid bits only: its reads keep their ring
  // places until they retire. Each row computes its own next pointers, so the row
  // numbers from retire only decode.
  logic [ENTRIES-1:0]  write_slot;
  logic [ROW_W-1:0]    held_row;

  assign write_slot = reg_context[B_VALID] ? reg_tail : '0;

  // Retire holds the row of a sequence from its read slot to its write slot, so the
  // write slot takes the row from a copy beside the flops.
  always_ff @(posedge clk) begin
    held_row <= ctl_row;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      logic row_flush;
      logic row_clear;
      logic row_append;
      logic row_free;
      row_flush = flush_now && ctl_row == ROW_W'(r);
      row_clear = (clearing && clear_row == ROW_W'(r)) || row_flush;
      row_append = append_now && held_row == ROW_W'(r);
      row_free = free_valid && free_row == ROW_W'(r) && ring_count[r] != '0 && !row_append && !row_flush;
      if (row_clear) begin
        entry_valid[r] <= '0;
      end else begin
        entry_valid[r] <= (entry_valid[r] & ~(row_free ? ENTRIES'(1) << ring_head[r] : '0)) | (row_append ? write_slot : '0);
      end
      if (clearing && clear_row == ROW_W'(r)) begin
        ring_head[r] <= '0;
        ring_count[r] <= '0;
      end else if (row_append) begin
        ring_count[r] <= ring_count[r] + 1'b1;
      end else if (row_free) begin
        ring_head[r] <= ring_head[r] + 1'b1;
        ring_count[r] <= ring_count[r] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin : check_held_row
    static bit reset_seen = 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && row_write_now) begin
      assert (held_row == ctl_row);
    end
  end

  // A header takes the fresh bit as it reads, so an OPEN in the next odd slot marks again.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (clearing) begin
        fresh[r] <= 1'b0;
      end else if (open_now && ctl_row == ROW_W'(r)) begin
        fresh[r] <= 1'b1;
      end else if (header_read && disp_rows[r]) begin
        fresh[r] <= 1'b0;
      end
    end
  end

  assign query_full = ring_count[query_row][4];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      busy_rows[r] = ring_count[r] != '0;
    end
  end

  // HEADER STAGE 1
  // The row's valid bits and fresh bit are taken through the one-hot row, an AND-OR
  // of the 64 rows.
  logic [ENTRIES-1:0] row_entries;
  logic               row_fresh;

  always_comb begin
    row_entries = '0;
    row_fresh = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      row_entries = row_entries | (disp_rows[r] ? entry_valid[r] : '0);
      row_fresh = row_fresh | (disp_rows[r] && fresh[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_entries <= '0;
    end else if (!odd) begin
      p1_valid <= disp_valid;
      p1_entries <= disp_valid ? row_entries : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      p1_row <= disp_row;
      p1_fresh <= row_fresh;
      p1_psn <= disp_psn;
      p1_psn_next <= disp_psn + 1'b1;
      p1_psn_high_prev <= disp_psn[PSN_W-1:6] - 1'b1;
      for (int c = 0; c < COPIES; c++) begin
        test_psn[c] <= disp_psn;
        test_high_prev[c] <= disp_psn[PSN_W-1:6] - 1'b1;
      end
      p1_first_ok <= disp_opcode == OPCODE_FIRST || disp_opcode == OPCODE_ONLY;
      p1_last_ok <= disp_opcode == OPCODE_LAST || disp_opcode == OPCODE_ONLY;
      p1_error <= disp_error;
    end
  end

  // HEADER STAGE 2
  always_ff @(posedge clk) begin
    if (odd && p1_valid) begin
      for (int e = 0; e < ENTRIES; e++) begin
        row_start[e] <= row_rdata[ENTRY_W * e + ENTRY_START +: PSN_W];
        row_end[e] <= row_rdata[ENTRY_W * e + ENTRY_END +: OFFSET_W];
        row_pool[e] <= row_rdata[ENTRY_W * e + ENTRY_POOL +: POOL_W];
      end
      context_a <= a_rdata[PSN_W-1:0];
      context_b <= b_rdata;
    end
  end

  // PSN DISTANCE
  // Sign, lead and low bits of the PSN minus an expected PSN. The distance counts as far
  // when its bits 23:6 are not zero, which the high PSN bits tell without the full sum.
  function automatic logic [8:0] distance_flags(logic [PSN_W-1:0] psn, logic [PSN_W-7:0] psn_high_prev,
                                                logic [PSN_W-1:0] expected);
    logic [PSN_W-1:0] distance;
    logic             borrow;
    logic             near;
    distance = psn - expected;
    borrow = psn[5:0] < expected[5:0];
    near = borrow ? psn_high_prev == expected[PSN_W-1:6] : psn[PSN_W-1:6] == expected[PSN_W-1:6];
    return {!distance[PSN_W-1], !distance[PSN_W-1] && psn != expected, !near, distance[5:0]};
  endfunction

  // The previous header of this slice wrote A after this header read it, so its final
  // expected PSN and the distance to it are taken here, a cycle ahead.
  assign expected_final = res_hit && res_at_or_ahead ? res_psn_next : res_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else if (odd) begin
      bypass_hit <= res_valid && res_row == p1_row;
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      bypass_expected <= expected_final;
      bypass_flags <= distance_flags(p1_psn, p1_psn_high_prev, expected_final);
    end
  end

  // RANGE TEST OF ALL ENTRIES
  // A read covers at most 64 PSNs, so the low six bits of the PSN must lie in the
  // circular range from the start's low bits to the end's, and the high 18 bits must
  // equal the start's, or be one more when the low bits are below the start's. Each
  // test is a 6-bit compare or an equality, so no sum of row fields is on the path.
  logic [ENTRIES-1:0]                 entry_hit;
  logic [ENTRIES-1:0]                 entry_place_ok;   // opcode allowed at the hit's offset
  logic [ENTRIES-1:0][OFFSET_W-1:0]   entry_offset;

  // Compares and the offset are written as carry look-ahead over the six bits, since
  // synthesis builds them as full-adder chains otherwise.
  function automatic logic [1:0] compare_low(logic [OFFSET_W-1:0] a, logic [OFFSET_W-1:0] b);
    logic [OFFSET_W-1:0] above;
    logic [OFFSET_W-1:0] same;
    logic [2:0]          pair_above;
    logic [2:0]          pair_same;
    above = a & ~b;
    same = a ~^ b;
    for (int i = 0; i < 3; i++) begin
      pair_above[i] = above[2 * i + 1] || (same[2 * i + 1] && above[2 * i]);
      pair_same[i] = same[2 * i + 1] && same[2 * i];
    end
    return {pair_above[2] || (pair_same[2] && pair_above[1]) || (pair_same[2] && pair_same[1] && pair_above[0]),
            &pair_same};
  endfunction

  function automatic logic [OFFSET_W-1:0] low_difference(logic [OFFSET_W-1:0] a, logic [OFFSET_W-1:0] b);
    logic [OFFSET_W-1:0] below;
    logic [OFFSET_W-1:0] same;
    logic [OFFSET_W-1:0] borrow;
    below = ~a & b;
    same = a ~^ b;
    borrow[0] = 1'b0;
    borrow[1] = below[0];
    borrow[2] = below[1] || (same[1] && below[0]);
    borrow[3] = below[2] || (same[2] && below[1]) || (same[2] && same[1] && below[0]);
    borrow[4] = below[3] || (same[3] && below[2]) || (same[3] && same[2] && borrow[2]);
    borrow[5] = below[4] || (same[4] && borrow[4]);
    return ~same ^ borrow;
  endfunction

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [PSN_W-1:0]    psn;
      logic [OFFSET_W-1:0] start_low;
      logic [OFFSET_W-1:0] end_low;
      logic [1:0]          start_compare;    // above, equal
      logic [1:0]          end_compare;
      logic                from_start;
      logic                to_end;
      logic                in_count;
      logic                high_match;
      psn = test_psn[e / (ENTRIES / COPIES)];
      start_low = row_start[e][OFFSET_W-1:0];
      end_low = row_end[e];
      start_compare = compare_low(psn[OFFSET_W-1:0], start_low);
      end_compare = compare_low(psn[OFFSET_W-1:0], end_low);
      from_start = |start_compare;
      to_end = !end_compare[1];
      in_count = compare_low(start_low, end_low)[1] ? from_start || to_end : from_start && to_end;
      high_match = from_start ? psn[PSN_W-1:6] == row_start[e][PSN_W-1:6] : test_high_prev[e / (ENTRIES / COPIES)] == row_start[e][PSN_W-1:6];
      entry_hit[e] = p1_entries[e] && high_match && in_count;
      entry_offset[e] = low_difference(psn[OFFSET_W-1:0], start_low);
      // A responder answers a reissue as a new read from the reissued PSN, so any opcode
      // is taken inside the read, and only the two ends restrict it.
      entry_place_ok[e] = (!start_compare[0] || p1_first_ok) && (!end_compare[0] || p1_last_ok);
    end
  end

  // HIT ENTRY
  logic [POOL_W-1:0]    hit_pool;
  logic [OFFSET_W-1:0]  hit_offset;

  always_comb begin
    hit_pool = '0;
    hit_offset = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_pool = hit_pool | (entry_hit[e] ? row_pool[e] : '0);
      hit_offset = hit_offset | (entry_hit[e] ? entry_offset[e] : '0);
    end
  end

  // CLASSIFICATION AND EXPECTED PSN
  logic              hit_any;
  logic              hit_place_ok;
  logic              open;
  logic              refused;
  logic              error;
  logic              stray;
  logic              hit;
  logic [PSN_W-1:0]  expected;
  logic [8:0]        flags;

  assign hit_any = |entry_hit;
  assign hit_place_ok = |(entry_hit & entry_place_ok);
  assign open = context_b[B_VALID];
  assign refused = !open;
  assign error = open && (p1_error || (hit_any && !hit_place_ok));
  assign stray = open && !p1_error && !hit_any;
  assign hit = open && !p1_error && hit_place_ok;

  // Fresh after OPEN takes B, else the bypass, else A.
  always_comb begin
    if (p1_fresh) begin
      expected = context_b[PSN_W-1:0];
      flags = distance_flags(p1_psn, p1_psn_high_prev, context_b[PSN_W-1:0]);
    end else if (bypass_hit) begin
      expected = bypass_expected;
      flags = bypass_flags;
    end else begin
      expected = context_a;
      flags = distance_flags(p1_psn, p1_psn_high_prev, context_a);
    end
  end

  // HEADER STAGE 3
  // A slice without a header in the pair drives zeros, so the pool ORs the slices. The
  // pool and context A take these in the odd cycle only, so they load in every cycle,
  // which keeps a hold multiplexer off the range test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_refused <= 1'b0;
      res_error <= 1'b0;
      res_stray <= 1'b0;
      res_hit <= 1'b0;
      res_pool <= '0;
      res_offset <= '0;
      res_ahead <= 1'b0;
      res_distance <= '0;
      res_pmtu <= '0;
    end else begin
      res_valid <= p1_valid;
      res_refused <= p1_valid && refused;
      res_error <= p1_valid && error;
      res_stray <= p1_valid && stray;
      res_hit <= p1_valid && hit;
      res_pool <= hit_pool;
      res_offset <= hit_offset;
      res_ahead <= p1_valid && flags[7];
      res_distance <= !p1_valid ? '0 : flags[6] ? NPKTS_W'(64) : NPKTS_W'(flags[5:0]);
      res_pmtu <= p1_valid ? context_b[B_PMTU +: 3] : '0;
    end
  end

  // The expected PSN moves to one past an accepted header's PSN in the pool read slot,
  // where it is written to A.
  always_ff @(posedge clk) begin
    if (!odd && p1_valid) begin
      res_row <= p1_row;
      res_at_or_ahead <= flags[8];
      res_expected <= expected;
      res_psn_next <= p1_psn_next;
    end
  end

  // ROW COPY
  // Registration and flush read the row in one odd slot and write it back in the next.
  // A registration merges its entry at the tail, refused when B says the QP is closed. A
  // flush marks every entry from the head for the count that is not marked yet.
  // Retirement reads the row alone and takes the pool indices and marks from the copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
    end else begin
      reg_pending <= row_read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read_now) begin
      reg_append <= ctl_read;
      reg_flush <= ctl_flush;
      reg_walk <= ctl_walk;
    end
  end

  // Every QP works out its tail, and whether its ring runs past entry 15, ahead of the
  // row select, so that only compares with constants follow the select. The sum is
  // written as carry look-ahead, since a full-adder chain is slower here.
  function automatic logic [4:0] ring_end(logic [3:0] head, logic [3:0] count);
    logic [3:0] both;
    logic [3:0] either;
    logic [3:0] carry;
    both = head & count;
    either = head | count;
    carry[0] = 1'b0;
    carry[1] = both[0];
    carry[2] = both[1] || (either[1] && both[0]);
    carry[3] = both[2] || (either[2] && both[1]) || (either[2] && either[1] && both[0]);
    return {both[3] || (either[3] && carry[3]), head ^ count ^ carry};
  endfunction

  logic [3:0]          ring_tail [ROWS];
  logic [ROWS-1:0]     ring_wraps;
  logic [3:0]          copy_head;
  logic [4:0]          copy_count;
  logic [3:0]          copy_tail;
  logic                copy_wraps;
  logic [ENTRIES-1:0]  copy_held;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      {ring_wraps[r], ring_tail[r]} = ring_end(ring_head[r], ring_count[r][3:0]);
    end
  end

  assign copy_head = ring_head[ctl_row];
  assign copy_count = ring_count[ctl_row];
  assign copy_tail = ring_tail[ctl_row];
  assign copy_wraps = ring_wraps[ctl_row];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic from_head;
      logic before_tail;
      from_head = 4'(e) >= copy_head;
      before_tail = 4'(e) < copy_tail;
      copy_held[e] = copy_count[4] || (copy_wraps ? from_head || before_tail : from_head && before_tail);
    end
  end

  // Pointers are taken in the read slot. Only frees change them before the row write,
  // and a free keeps the tail.
  always_ff @(posedge clk) begin
    if (row_read_now) begin
      reg_head <= copy_head;
      reg_count <= copy_count;
      reg_tail <= ENTRIES'(1) << copy_tail;
      reg_held <= copy_held;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_pending) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [ENTRY_KEPT_W-1:0] kept;
        kept = row_rdata[ENTRY_W * e +: ENTRY_KEPT_W];
        if (reg_append && reg_tail[e]) begin
          reg_word[e] <= {b_rdata[B_VALID] ? STATUS_DONE : STATUS_REFUSED, ctl_entry};
        end else if (reg_flush && reg_held[e] && kept[ENTRY_MARK +: 2] == STATUS_DONE) begin
          reg_word[e] <= {ctl_mark, kept[ENTRY_USED_W-1:0]};
        end else begin
          reg_word[e] <= kept;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_pending && reg_append) begin
      reg_context <= b_rdata;
    end
  end

  assign reg_open = reg_context[B_VALID];
  assign seq_count = reg_count;

  // WALK COPY
  // A retirement row read, in an odd slot or in an even one, lands here in the cycle
  // after it, apart from the sequencer's copy, which a registration or flush may be
  // changing meanwhile. The pointers are taken as the row lands: only the walk frees
  // heads, and it has none left to free, and an append in that cycle counts from the
  // next, as its entry is not in the row read.
  logic                             walk_load;
  logic                             walk_pending;
  logic [ROW_W-1:0]                 walk_load_row;
  logic [ENTRIES-1:0][WALK_W-1:0]   walk_word;
  logic [2:0]                       walk_pmtu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
    end else begin
      walk_pending <= walk_take;
    end
  end

  assign walk_load = walk_pending || (reg_pending && reg_walk);
  assign walk_load_row = walk_pending ? walk_row : held_row;

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_head <= ring_head[walk_load_row];
      walk_count <= ring_count[walk_load_row];
      walk_pmtu <= b_rdata[B_PMTU +: 3];
      for (int e = 0; e < ENTRIES; e++) begin
        walk_word[e] <= {row_rdata[ENTRY_W * e + ENTRY_MARK +: 2], row_rdata[ENTRY_W * e + ENTRY_POOL +: POOL_W]};
      end
    end
  end

  assign reg_pmtu = walk_pmtu;
  assign walk_entries = walk_word;

endmodule
