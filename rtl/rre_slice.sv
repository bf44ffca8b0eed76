// Context, read entries and header classification of 64 QPs.
module rre_slice
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    cleared,

  // Headers from ingress, even slot
  input  logic                    disp_valid,
  input  logic [ROW_W-1:0]        disp_row,
  input  logic [PSN_W-1:0]        disp_psn,
  input  logic [1:0]              disp_opcode,
  input  logic                    disp_error,

  // Context and row control from retire, odd slot
  input  logic                    ctl_valid,
  input  logic                    ctl_read,
  input  logic                    ctl_flush,
  input  logic                    ctl_open,
  input  logic                    ctl_check,
  input  logic                    ctl_zero,
  input  logic                    ctl_walk,
  input  logic                    ctl_write,
  input  logic [ROW_W-1:0]        ctl_row,
  input  logic [CTX_W-1:0]        ctl_context,
  input  logic [1:0]              ctl_mark,
  input  logic [ENTRY_USED_W-1:0] ctl_entry,
  output logic                    reg_open,
  output logic [2:0]              reg_pmtu,
  output logic [3:0]              walk_head,
  output logic [4:0]              walk_count,
  output logic [ENTRIES-1:0][WALK_W-1:0] walk_entries,
  output logic [2:0]              retries,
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
  output logic [PSN_W-1:0]        res_start,
  output logic [OFFSET_W-1:0]     res_offset,
  output logic [NPKTS_W-1:0]      res_distance,     // PSN minus expected, 64 when further
  output logic                    res_ahead,
  output logic [2:0]              res_pmtu
);

  localparam int ROWS = 64;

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
  logic [1:0]           p1_opcode;
  logic                 p1_error;

  // HEADER STAGE 2, MEMORY WORDS
  logic [PSN_W-1:0]        row_start [ENTRIES];
  logic [NPKTS_W-1:0]      row_npkts [ENTRIES];
  logic [POOL_W-1:0]       row_pool [ENTRIES];
  logic [PSN_W-1:0]        context_a;
  logic [CTX_W-1:0]        context_b;
  logic                    bypass_hit;

  // HEADER STAGE 3, CLASSIFICATION
  logic                    res_valid;
  logic [ENTRIES-1:0]      res_entries;
  logic [OFFSET_W-1:0]     res_psn_low;
  logic [ROW_W-1:0]        res_row;
  logic [PSN_W-1:0]        res_expected;

  // ROW COPY FOR RETIRE
  logic                    reg_pending;
  logic                    reg_append;       // the copy is a registration's
  logic                    reg_flush;        // the copy is a flush's
  logic                    reg_walk;
  logic                    reg_reopen;
  logic                    reg_check;
  logic                    reg_zero;
  logic [2:0]              reg_retries;
  logic [2:0]              retries_next;
  logic [CTX_W-1:0]        reg_context;
  logic [3:0]              reg_head;
  logic [4:0]              reg_count;
  logic [ENTRIES-1:0][ENTRY_KEPT_W-1:0] reg_word;

  // CONTROL STROBES
  logic                    header_read;
  logic                    flush_now;
  logic                    open_now;
  logic                    row_read_now;
  logic                    row_write_now;
  logic                    append_now;

  assign header_read = !odd && disp_valid;
  assign flush_now = odd && ctl_valid && ctl_flush;
  assign open_now = flush_now && ctl_open;
  assign row_read_now = odd && ctl_valid && (ctl_read || ctl_flush || ctl_check || ctl_zero || ctl_walk);
  assign row_write_now = odd && ctl_valid && ctl_write;
  assign append_now = row_write_now && reg_append;

  // MEMORY PORTS
  // Headers own the even cycle. Context A takes the expected PSN in the odd cycle of
  // the next pair; B and the rows serve retire in the odd cycle.
  assign a_ce = odd ? res_valid : disp_valid;
  assign a_we = odd;
  assign a_addr = odd ? res_row : disp_row;
  assign a_wdata = {4'd0, res_expected};

  assign b_ce = clearing || (odd ? ctl_valid && (ctl_read || ctl_flush || ctl_walk) : disp_valid);
  assign b_we = clearing || flush_now;
  assign b_addr = clearing ? clear_row : (odd ? ctl_row : disp_row);
  assign b_wdata = clearing ? '0 : ctl_context;

  assign row_ce = odd ? row_read_now || row_write_now : disp_valid;
  assign row_we = row_write_now;
  assign row_addr = odd ? ctl_row : disp_row;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_wdata[ENTRY_W * e +: ENTRY_W] = {(ENTRY_W - ENTRY_KEPT_W)'(0), reg_word[e]};
    end
    row_wdata[ROW_RETRIES +: 3] = retries_next;
  end

  // RETRY COUNT
  // A check adds one up to seven, a clear or an OPEN sets zero, and every other rewrite
  // keeps the count that it read.
  always_comb begin
    if (reg_check) begin
      retries_next = reg_retries == 3'd7 ? reg_retries : reg_retries + 1'b1;
    end else if (reg_zero || reg_reopen) begin
      retries_next = '0;
    end else begin
      retries_next = reg_retries;
    end
  end

  assign retries = reg_retries;

  // ENTRY VALID BITS, RING POINTERS, FRESH BITS
  // Retire frees heads in even cycles and appends or flushes in odd ones, so one row
  // changes at a time. A flush clears the valid bits only: its reads keep their ring
  // places until they retire.
  logic [3:0]          free_head;
  logic [4:0]          free_count;
  logic [ENTRIES-1:0]  free_slot;
  logic                free_now;
  logic [4:0]          write_count;
  logic [ENTRIES-1:0]  write_slot;

  assign free_head = ring_head[free_row];
  assign free_count = ring_count[free_row];
  assign free_slot = ENTRIES'(1) << free_head;
  assign free_now = free_valid && free_count != '0;
  assign write_count = ring_count[ctl_row] + 1'b1;
  assign write_slot = reg_context[B_VALID] ? ENTRIES'(1) << (reg_head + reg_count[3:0]) : '0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (clearing && clear_row == ROW_W'(r)) begin
        entry_valid[r] <= '0;
        ring_head[r] <= '0;
        ring_count[r] <= '0;
      end else if (flush_now && ctl_row == ROW_W'(r)) begin
        entry_valid[r] <= '0;
      end else if (append_now && ctl_row == ROW_W'(r)) begin
        entry_valid[r] <= entry_valid[r] | write_slot;
        ring_count[r] <= write_count;
      end else if (free_now && free_row == ROW_W'(r)) begin
        entry_valid[r] <= entry_valid[r] & ~free_slot;
        ring_head[r] <= free_head + 1'b1;
        ring_count[r] <= free_count - 1'b1;
      end
    end
  end

  // A header takes the fresh bit as it reads, so an OPEN in the next odd slot marks again.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (clearing) begin
        fresh[r] <= 1'b0;
      end else if (open_now && ctl_row == ROW_W'(r)) begin
        fresh[r] <= 1'b1;
      end else if (header_read && disp_row == ROW_W'(r)) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_entries <= '0;
    end else if (!odd) begin
      p1_valid <= disp_valid;
      p1_entries <= disp_valid ? entry_valid[disp_row] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      p1_row <= disp_row;
      p1_fresh <= fresh[disp_row];
      p1_psn <= disp_psn;
      p1_psn_next <= disp_psn + 1'b1;
      p1_psn_high_prev <= disp_psn[PSN_W-1:6] - 1'b1;
      p1_opcode <= disp_opcode;
      p1_error <= disp_error;
    end
  end

  // HEADER STAGE 2
  always_ff @(posedge clk) begin
    if (odd && p1_valid) begin
      for (int e = 0; e < ENTRIES; e++) begin
        row_start[e] <= row_rdata[ENTRY_W * e + ENTRY_START +: PSN_W];
        row_npkts[e] <= row_rdata[ENTRY_W * e + ENTRY_NPKTS +: NPKTS_W];
        row_pool[e] <= row_rdata[ENTRY_W * e + ENTRY_POOL +: POOL_W];
      end
      context_a <= a_rdata[PSN_W-1:0];
      context_b <= b_rdata;
    end
  end

  // The previous header of this slice wrote A after this header read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else if (odd) begin
      bypass_hit <= res_valid && res_row == p1_row;
    end
  end

  // RANGE TEST OF ALL ENTRIES
  // PSN lies in [start, start + npkts - 1] modulo 2^24 and npkts is at most 64, so the
  // high 18 bits equal the start's, or are one more when the low six bits wrap.
  logic [ENTRIES-1:0]  entry_hit;
  logic [ENTRIES-1:0]  entry_place_ok;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [OFFSET_W-1:0] low_offset;
      logic                low_wrap;
      logic                high_match;
      logic                in_count;
      logic                place_first;
      logic                place_last;
      logic                place_only;
      logic [1:0]          expected_opcode;
      low_offset = p1_psn[OFFSET_W-1:0] - row_start[e][OFFSET_W-1:0];
      low_wrap = p1_psn[OFFSET_W-1:0] < row_start[e][OFFSET_W-1:0];
      high_match = low_wrap ? p1_psn_high_prev == row_start[e][PSN_W-1:6] : p1_psn[PSN_W-1:6] == row_start[e][PSN_W-1:6];
      in_count = row_npkts[e][6] || low_offset < row_npkts[e][5:0];
      entry_hit[e] = p1_entries[e] && high_match && in_count;
      place_only = row_npkts[e] == NPKTS_W'(1);
      place_first = low_offset == '0;
      place_last = NPKTS_W'(low_offset) == row_npkts[e] - 1'b1;
      if (place_only) begin
        expected_opcode = OPCODE_ONLY;
      end else if (place_first) begin
        expected_opcode = OPCODE_FIRST;
      end else if (place_last) begin
        expected_opcode = OPCODE_LAST;
      end else begin
        expected_opcode = OPCODE_MIDDLE;
      end
      entry_place_ok[e] = p1_opcode == expected_opcode;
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
  logic [PSN_W-1:0]  distance;
  logic              at_or_ahead;
  logic [PSN_W-1:0]  expected_next;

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
    end else if (bypass_hit) begin
      expected = res_expected;
    end else begin
      expected = context_a;
    end
  end

  assign distance = p1_psn - expected;
  assign at_or_ahead = !distance[PSN_W-1];
  assign expected_next = hit && at_or_ahead ? p1_psn_next : expected;

  // HEADER STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_refused <= 1'b0;
      res_error <= 1'b0;
      res_stray <= 1'b0;
      res_hit <= 1'b0;
      res_entries <= '0;
      res_ahead <= 1'b0;
      res_distance <= '0;
      res_psn_low <= '0;
      res_pmtu <= '0;
    end else if (!odd) begin
      res_valid <= p1_valid;
      res_refused <= p1_valid && refused;
      res_error <= p1_valid && error;
      res_stray <= p1_valid && stray;
      res_hit <= p1_valid && hit;
      res_entries <= entry_hit;
      res_ahead <= p1_valid && at_or_ahead && distance != '0;
      res_distance <= !p1_valid ? '0 : distance[PSN_W-1:6] != '0 ? NPKTS_W'(64) : NPKTS_W'(distance[5:0]);
      res_psn_low <= p1_valid ? p1_psn[OFFSET_W-1:0] : '0;
      res_pmtu <= p1_valid ? context_b[B_PMTU +: 3] : '0;
    end
  end

  // A slice without a header in the pair drives zeros, so the pool ORs the slices.
  always_ff @(posedge clk) begin
    if (!odd && p1_valid) begin
      res_row <= p1_row;
      res_expected <= expected_next;
    end
  end

  // HIT ENTRY TOWARD THE POOL
  // The row words hold through the pool read slot, so the entry is selected there.
  always_comb begin
    res_pool = '0;
    res_start = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      res_pool = res_pool | (res_entries[e] ? row_pool[e] : '0);
      res_start = res_start | (res_entries[e] ? row_start[e] : '0);
    end
  end

  assign res_offset = res_psn_low - res_start[OFFSET_W-1:0];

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
      reg_reopen <= ctl_flush && ctl_open;
      reg_check <= ctl_check;
      reg_zero <= ctl_zero;
      reg_walk <= ctl_walk;
    end
  end

  logic [3:0]          copy_head;
  logic [4:0]          copy_count;
  logic [3:0]          copy_tail;
  logic [ENTRIES-1:0]  copy_held;

  assign copy_head = ring_head[ctl_row];
  assign copy_count = ring_count[ctl_row];
  assign copy_tail = copy_head + copy_count[3:0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [3:0] place;
      place = 4'(e) - copy_head;
      copy_held[e] = copy_count[4] || place < copy_count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_pending) begin
      reg_head <= copy_head;
      reg_count <= copy_count;
      reg_retries <= row_rdata[ROW_RETRIES +: 3];
      for (int e = 0; e < ENTRIES; e++) begin
        logic [ENTRY_KEPT_W-1:0] kept;
        kept = row_rdata[ENTRY_W * e +: ENTRY_KEPT_W];
        if (reg_append && copy_tail == 4'(e)) begin
          reg_word[e] <= {b_rdata[B_VALID] ? STATUS_DONE : STATUS_REFUSED, ctl_entry};
        end else if (reg_flush && copy_held[e] && kept[ENTRY_MARK +: 2] == STATUS_DONE) begin
          reg_word[e] <= {ctl_mark, kept[ENTRY_USED_W-1:0]};
        end else begin
          reg_word[e] <= kept;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_pending && (reg_append || reg_walk)) begin
      reg_context <= b_rdata;
    end
  end

  assign reg_open = reg_context[B_VALID];
  assign reg_pmtu = reg_context[B_PMTU +: 3];
  assign walk_head = reg_head;
  assign walk_count = reg_count;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      walk_entries[e] = {reg_word[e][ENTRY_MARK +: 2], reg_word[e][ENTRY_POOL +: POOL_W]};
    end
  end

endmodule
