// Pool of read descriptors and windows, tag check, accept decision and reissue ranges.
module rre_pool
  import rre_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Items from ingress and the slices, pool read slot
  input  logic                                late_valid,
  input  logic [1:0]                          late_kind,
  input  logic [QPI_W-1:0]                    late_qpi,
  input  logic [PSN_W-1:0]                    late_psn,
  input  logic [POOL_W-1:0]                   late_pool,
  input  logic [2:0]                          late_pmtu,
  input  logic [SLICES-1:0]                   res_refused,
  input  logic [SLICES-1:0]                   res_error,
  input  logic [SLICES-1:0]                   res_stray,
  input  logic [SLICES-1:0]                   res_hit,
  input  logic [SLICES-1:0][POOL_W-1:0]       res_pool,
  input  logic [SLICES-1:0][OFFSET_W-1:0]     res_offset,
  input  logic [SLICES-1:0][NPKTS_W-1:0]      res_distance,
  input  logic [SLICES-1:0]                   res_ahead,
  input  logic [SLICES-1:0][2:0]              res_pmtu,

  // Decision toward place, in the decision cycle
  output logic                                decide,
  output logic                                decide_accept,
  output logic                                decide_completes,
  output logic [POOL_W-1:0]                   decide_pool,
  output logic [QPI_W-1:0]                    decide_qpi,
  output logic [12:0]                         decide_lines,
  output logic [63:0]                         decide_host,
  output logic [31:0]                         decide_lkey,

  // Dispatch room, timer restart and counters
  output logic                                item_quiet,
  output logic                                accept_valid,
  output logic [QPI_W-1:0]                    accept_qpi,
  output logic                                evt_accepted,
  output logic                                evt_duplicate,
  output logic                                evt_stray,
  output logic                                evt_stale,
  output logic                                evt_error,
  output logic                                evt_refused,

  // Reissue requests toward retire
  output logic                                retry_push,
  output logic [QPI_W-1:0]                    retry_push_qpi,
  output logic [PSN_W-1:0]                    retry_push_psn,
  output logic [NPKTS_W-1:0]                  retry_push_npkts,
  output logic [63:0]                         retry_push_remote,
  output logic [31:0]                         retry_push_rkey,
  output logic [DESC_LENGTH_W-1:0]            retry_push_length,
  output logic [POOL_W-1:0]                   retry_push_pool,
  output logic                                retry_push_probe,

  // Free list
  output logic                                alloc_ready,
  output logic [POOL_W-1:0]                   alloc_pool,
  input  logic                                alloc,
  input  logic                                free_valid,
  input  logic [POOL_W-1:0]                   free_pool,
  output logic [9:0]                          pool_free,

  // Descriptor port of retire, pool write slot, or a read in a pool read slot that no
  // item takes
  input  logic                                desc_valid,
  input  logic                                desc_late,
  input  logic                                desc_write,
  input  logic [POOL_W-1:0]                   desc_pool,
  input  logic [DESC_W-1:0]                   desc_wdata,
  output logic [DESC_W-1:0]                   desc_rdata
);

  // SLOT PHASE
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // SLICE RESULTS
  // Only the slice that holds the header drives non-zero results.
  logic [POOL_W-1:0]   item_pool;
  logic                any_refused;
  logic                any_error;
  logic                any_stray;
  logic                any_hit;
  logic [OFFSET_W-1:0] any_offset;
  logic [NPKTS_W-1:0]  any_distance;
  logic                any_ahead;
  logic [2:0]          any_pmtu;

  always_comb begin
    item_pool = late_pool;
    any_pmtu = late_pmtu;
    any_offset = '0;
    any_distance = '0;
    for (int s = 0; s < SLICES; s++) begin
      item_pool = item_pool | res_pool[s];
      any_pmtu = any_pmtu | res_pmtu[s];
      any_offset = any_offset | res_offset[s];
      any_distance = any_distance | res_distance[s];
    end
  end

  assign any_refused = |res_refused;
  assign any_error = |res_error;
  assign any_stray = |res_stray;
  assign any_hit = |res_hit;
  assign any_ahead = |res_ahead;

  // MEMORIES
  logic                desc_ce [2];
  logic                desc_we;
  logic [7:0]          desc_addr;
  logic [DESC_W-1:0]   desc_bank_rdata [2];
  logic                window_ce;
  logic                window_we;
  logic [7:0]          window_addr;
  logic [127:0]        window_rdata;
  logic                window_write;
  logic [POOL_W-1:0]   written_pool;
  logic [127:0]        window_data;

  for (genvar b = 0; b < 2; b++) begin : gen_desc
    rre_sram #(.DEPTH(256), .WIDTH(DESC_W)) u_desc (
      .clk   (clk),
      .ce    (desc_ce[b]),
      .we    (desc_we),
      .addr  (desc_addr),
      .wdata (desc_wdata),
      .rdata (desc_bank_rdata[b])
    );

    assign desc_ce[b] = odd ? (late_valid ? item_pool[8] == 1'(b) : desc_late && desc_pool[8] == 1'(b)) :
                              desc_valid && desc_pool[8] == 1'(b);
  end

  assign desc_we = !odd && desc_write;
  assign desc_addr = odd && late_valid ? item_pool[7:0] : desc_pool[7:0];

  rre_sram #(.DEPTH(256), .WIDTH(128)) u_window (
    .clk   (clk),
    .ce    (window_ce),
    .we    (window_we),
    .addr  (window_addr),
    .wdata (window_data),
    .rdata (window_rdata)
  );

  assign window_ce = odd ? late_valid : window_write;
  assign window_we = !odd && window_write;
  assign window_addr = odd ? item_pool[8:1] : written_pool[8:1];

  // RETIRE READ
  logic retire_bank;

  always_ff @(posedge clk) begin
    if ((!odd && desc_valid && !desc_write) || (odd && desc_late)) begin
      retire_bank <= desc_pool[8];
    end
  end

  always_ff @(posedge clk) begin : check_late_read
    static bit reset_seen = 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && odd && desc_late) begin
      assert (!late_valid);
    end
  end

  assign desc_rdata = desc_bank_rdata[retire_bank];

  // FREE LIST AND FRESH BITS
  logic [POOL_SIZE-1:0] free_map;
  logic [POOL_SIZE-1:0] fresh;

  // STAGE 1, POOL READ SLOT
  logic                s1_valid;
  logic [1:0]          s1_kind;
  logic [QPI_W-1:0]    s1_qpi;
  logic [POOL_W-1:0]   s1_pool;
  logic                s1_refused;
  logic                s1_error;
  logic                s1_stray;
  logic                s1_hit;
  logic [PSN_W-1:0]    s1_psn;
  logic [OFFSET_W-1:0] s1_offset;
  logic [NPKTS_W-1:0]  s1_distance;
  logic                s1_ahead;
  logic [2:0]          s1_pmtu;
  logic                s1_gap;            // ahead, past the read's first packet

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (odd) begin
      s1_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (odd && late_valid) begin
      s1_kind <= late_kind;
      s1_qpi <= late_qpi;
      s1_pool <= item_pool;
      s1_refused <= late_kind == KIND_UNBUILT || any_refused;
      s1_error <= any_error;
      s1_stray <= any_stray;
      s1_hit <= any_hit;
      s1_psn <= late_psn;
      s1_offset <= any_offset;
      s1_distance <= any_distance;
      s1_ahead <= any_ahead;
      s1_pmtu <= any_pmtu;
    end
  end

  assign s1_gap = s1_ahead && s1_offset != '0;

  // FREE AND FRESH LOOK-UP
  // The read slot takes the group of 64 entries and the next cycle the entry. Changes
  // that land at the end of the read slot are applied to the entry.
  localparam int LOOKUP_W = 64;

  logic [LOOKUP_W-1:0] s1_free_group;
  logic [LOOKUP_W-1:0] s1_fresh_group;
  logic                changed_alloc;
  logic [POOL_W-1:0]   changed_alloc_pool;
  logic                changed_free;
  logic [POOL_W-1:0]   changed_free_pool;
  logic                s1_free_now;
  logic                s1_fresh_now;

  always_ff @(posedge clk) begin
    if (odd && late_valid) begin
      s1_free_group <= free_map[LOOKUP_W * item_pool[POOL_W-1:6] +: LOOKUP_W];
      s1_fresh_group <= fresh[LOOKUP_W * item_pool[POOL_W-1:6] +: LOOKUP_W];
    end
  end

  always_ff @(posedge clk) begin
    changed_alloc <= alloc;
    changed_alloc_pool <= alloc_pool;
    changed_free <= free_valid;
    changed_free_pool <= free_pool;
  end

  always_comb begin
    s1_free_now = s1_free_group[s1_pool[5:0]];
    if (changed_alloc && changed_alloc_pool == s1_pool) begin
      s1_free_now = 1'b0;
    end
    if (changed_free && changed_free_pool == s1_pool) begin
      s1_free_now = 1'b1;
    end
    s1_fresh_now = s1_fresh_group[s1_pool[5:0]] && !(window_write && written_pool == s1_pool);
  end

  // STAGE 2, WORDS AND LOOK-UPS
  logic [DESC_W-1:0]   s2_desc;
  logic [127:0]        s2_window;
  logic                s2_free;
  logic                s2_fresh;
  logic [PSN_W-1:0]    s2_start;
  logic                s2_upper;         // copy of pool index bit 0 for the window look-ups
  logic [3:0]          s2_base_pick;     // copies of s2_bypass, one for each 32 bits of the row
  logic [1:0]          s2_half_pick;     // copies of pool index bit 0, one for each half
  logic [NPKTS_W-1:0]  s2_npkts;         // copy of the descriptor's count for the completion test
  logic [WINDOW_W-1:0] s2_offset_bit;
  logic                s2_bypass;
  logic [OFFSET_W-1:0] s2_gap_offset;
  logic [NPKTS_W-1:0]  s2_gap_count;
  logic                s2_gap;
  logic [2:0]          s2_pmtu;
  logic [12:0]         s2_lines;         // packet offset in host lines

  // The missing run ends before the header and starts at the later of the expected
  // PSN and the read's start.
  logic [NPKTS_W-1:0]  gap_count;
  logic [NPKTS_W:0]    gap_lead;          // offset minus distance
  logic [OFFSET_W-1:0] gap_offset;

  assign gap_lead = (NPKTS_W + 1)'(s1_offset) - (NPKTS_W + 1)'(s1_distance);
  assign gap_count = gap_lead[NPKTS_W] ? NPKTS_W'(s1_offset) : s1_distance;
  assign gap_offset = gap_lead[NPKTS_W] ? '0 : gap_lead[OFFSET_W-1:0];

  always_ff @(posedge clk) begin
    if (!odd && s1_valid) begin
      s2_desc <= desc_bank_rdata[s1_pool[8]];
      s2_npkts <= desc_bank_rdata[s1_pool[8]][DESC_NPKTS +: NPKTS_W];
      s2_window <= window_rdata;
      s2_free <= s1_free_now;
      s2_fresh <= s1_fresh_now;
      s2_start <= s1_psn - PSN_W'(s1_offset);
      s2_upper <= s1_pool[0];
      s2_half_pick <= {2{s1_pool[0]}};
      s2_base_pick <= {4{window_write && written_pool[8:1] == s1_pool[8:1]}};
      s2_offset_bit <= WINDOW_W'(1) << s1_offset;
      s2_bypass <= window_write && written_pool[8:1] == s1_pool[8:1];
      s2_gap_count <= gap_count;
      s2_gap_offset <= gap_offset;
      s2_gap <= s1_gap;
      s2_pmtu <= s1_pmtu;
      s2_lines <= 13'(s1_offset) << s1_pmtu;
    end
  end

  // DECISION
  // The window row of the previous header lands after this header read it, so the
  // whole row is taken from the previous header's write.
  logic [127:0]         window_base;
  logic [WINDOW_W-1:0]  half;
  logic [WINDOW_W-1:0]  other_half;
  logic [WINDOW_W-1:0]  offset_bit;
  logic [WINDOW_W-1:0]  half_next;
  logic [NPKTS_W-1:0]   desc_npkts;
  logic                 tag_qpi_match;
  logic                 tag_match;
  logic                 header_kind;
  logic                 probe_kind;
  logic                 stale;
  logic                 duplicate;
  logic                 accept;
  logic                 completes;
  logic                 seen;
  logic                 probe_live;
  logic                 missing_any;
  logic [OFFSET_W-1:0]  missing_first;

  for (genvar q = 0; q < 4; q++) begin : gen_base
    assign window_base[32 * q +: 32] = s2_base_pick[q] ? window_data[32 * q +: 32] : s2_window[32 * q +: 32];
  end

  assign other_half = s2_half_pick[0] ? window_base[WINDOW_W-1:0] : window_base[127:WINDOW_W];
  assign half = s2_fresh ? '0 : (s2_half_pick[1] ? window_base[127:WINDOW_W] : window_base[WINDOW_W-1:0]);
  assign desc_npkts = s2_desc[DESC_NPKTS +: NPKTS_W];
  assign offset_bit = s2_offset_bit;
  assign half_next = half | offset_bit;

  assign tag_qpi_match = s2_desc[DESC_QPI +: QPI_W] == s1_qpi;
  assign tag_match = tag_qpi_match && s2_desc[DESC_PSN +: PSN_W] == s2_start;
  assign header_kind = s1_kind != KIND_PROBE;
  assign probe_kind = s1_kind == KIND_PROBE;
  assign stale = s1_hit && (s2_free || !tag_match);
  assign duplicate = s1_hit && !stale && seen;
  assign accept = s1_hit && !stale && !seen;

  // The packet's bit and the completion test are taken from each source of the half
  // and chosen after, so that the choice does not fan out into them.
  function automatic logic all_received(logic [WINDOW_W-1:0] received, logic [WINDOW_W-1:0] packet,
                                        logic [WINDOW_W-1:0] in_read);
    return &(received | packet | ~in_read);
  endfunction

  logic [WINDOW_W-1:0] read_mask;

  assign read_mask = s2_npkts[6] ? '1 : ~({WINDOW_W{1'b1}} << s2_npkts[5:0]);

  always_comb begin
    if (s2_fresh) begin
      seen = 1'b0;
      completes = all_received('0, offset_bit, read_mask);
    end else if (s2_bypass) begin
      seen = s2_upper ? |(window_data[127:WINDOW_W] & offset_bit) : |(window_data[WINDOW_W-1:0] & offset_bit);
      completes = s2_upper ? all_received(window_data[127:WINDOW_W], offset_bit, read_mask)
                           : all_received(window_data[WINDOW_W-1:0], offset_bit, read_mask);
    end else begin
      seen = s2_upper ? |(s2_window[127:WINDOW_W] & offset_bit) : |(s2_window[WINDOW_W-1:0] & offset_bit);
      completes = s2_upper ? all_received(s2_window[127:WINDOW_W], offset_bit, read_mask)
                           : all_received(s2_window[WINDOW_W-1:0], offset_bit, read_mask);
    end
  end

  // The probe's first missing packet is found in each source of the half, by a tree of
  // halves, and chosen after, for the same reason. A fresh window misses packet 0.
  function automatic logic [OFFSET_W-1:0] first_clear(logic [WINDOW_W-1:0] word);
    logic [WINDOW_W-1:0]                found;
    logic [WINDOW_W-1:0][OFFSET_W-1:0]  index;
    found = ~word;
    index = '0;
    for (int level = 0; level < OFFSET_W; level++) begin
      for (int j = 0; j < (WINDOW_W >> (level + 1)); j++) begin
        index[j] = found[2 * j] ? index[2 * j] : index[2 * j + 1] | OFFSET_W'(1 << level);
        found[j] = found[2 * j] || found[2 * j + 1];
      end
    end
    return found[0] ? index[0] : '0;
  endfunction

  // Whether a packet of the read is missing, with the count split into groups of
  // eight packets, so that no chain of compares follows the count.
  function automatic logic any_missing(logic [WINDOW_W-1:0] received, logic [NPKTS_W-1:0] count);
    logic [7:0] group_below;
    logic [7:0] group_at;
    logic [7:0] part_below;
    logic       missing;
    for (int j = 0; j < 8; j++) begin
      group_below[j] = count[6] || count[5:3] > 3'(j);
      group_at[j] = !count[6] && count[5:3] == 3'(j);
      part_below[j] = count[2:0] > 3'(j);
    end
    missing = 1'b0;
    for (int j = 0; j < 8; j++) begin
      missing = missing || (group_below[j] && !(&received[8 * j +: 8]))
                || (group_at[j] && |(~received[8 * j +: 8] & part_below));
    end
    return missing;
  endfunction

  logic [OFFSET_W-1:0] first_written;
  logic [OFFSET_W-1:0] first_read;
  logic                any_written;
  logic                any_read;

  always_comb begin
    first_written = s2_upper ? first_clear(window_data[127:WINDOW_W]) : first_clear(window_data[WINDOW_W-1:0]);
    first_read = s2_upper ? first_clear(s2_window[127:WINDOW_W]) : first_clear(s2_window[WINDOW_W-1:0]);
    any_written = s2_upper ? any_missing(window_data[127:WINDOW_W], desc_npkts) : any_missing(window_data[WINDOW_W-1:0], desc_npkts);
    any_read = s2_upper ? any_missing(s2_window[127:WINDOW_W], desc_npkts) : any_missing(s2_window[WINDOW_W-1:0], desc_npkts);
    if (s2_fresh) begin
      missing_first = '0;
      missing_any = any_missing('0, desc_npkts);
    end else if (s2_bypass) begin
      missing_first = first_written;
      missing_any = any_written;
    end else begin
      missing_first = first_read;
      missing_any = any_read;
    end
  end

  assign probe_live = !s2_free && tag_qpi_match;

  assign decide = odd && s1_valid && header_kind;
  assign decide_accept = accept;
  assign decide_completes = accept && completes;
  assign decide_pool = s1_pool;
  assign decide_qpi = s1_qpi;
  assign decide_lines = s2_lines;
  assign decide_host = s2_desc[DESC_HOST +: 64];
  assign decide_lkey = s2_desc[DESC_LKEY +: 32];

  // WINDOW WRITE AND FRESH BITS
  // The fresh bit of an accepted header clears with its window write, in the pool write
  // slot. A registration in the same slot has freed and taken the entry since, so its
  // set goes last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else if (odd) begin
      window_write <= s1_valid && header_kind && accept;
    end
  end

  always_ff @(posedge clk) begin
    if (odd && s1_valid) begin
      written_pool <= s1_pool;
      window_data <= s1_pool[0] ? {half_next, other_half} : {other_half, half_next};
    end
  end

  logic fresh_clear;
  logic fresh_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_clear <= 1'b0;
    end else begin
      fresh_clear <= odd && s1_valid && header_kind && accept;
    end
  end

  assign fresh_set = !odd && desc_valid && desc_write;

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_SIZE; i++) begin
      if (fresh_set && desc_pool == POOL_W'(i)) begin
        fresh[i] <= 1'b1;
      end else if (fresh_clear && written_pool == POOL_W'(i)) begin
        fresh[i] <= 1'b0;
      end
    end
  end

  // An item in the pool read slot that cannot ask for a reissue no longer holds back
  // dispatch. A header at offset 0 has no gap inside its read.
  assign item_quiet = s1_valid && header_kind && !(s1_hit && s1_gap);

  // COUNTER PULSES AND TIMER RESTART
  logic decided;

  assign decided = odd && s1_valid && header_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_accepted <= 1'b0;
      evt_duplicate <= 1'b0;
      evt_stray <= 1'b0;
      evt_stale <= 1'b0;
      evt_error <= 1'b0;
      evt_refused <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      evt_accepted <= decided && accept;
      evt_duplicate <= decided && duplicate;
      evt_stray <= decided && s1_stray;
      evt_stale <= decided && stale;
      evt_error <= decided && s1_error;
      evt_refused <= decided && s1_refused;
      accept_valid <= decided && accept;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      accept_qpi <= s1_qpi;
    end
  end

  // REISSUE SEED
  // An accepted header past a gap asks for the gap; a probe asks from its first missing
  // packet to the read's end.
  logic                 seed_valid;
  logic                 seed_probe;
  logic [QPI_W-1:0]     seed_qpi;
  logic [POOL_W-1:0]    seed_pool;
  logic [OFFSET_W-1:0]  seed_offset;
  logic [NPKTS_W-1:0]   seed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else if (odd) begin
      seed_valid <= s1_valid && (header_kind ? accept && s2_gap : probe_kind && probe_live && missing_any);
    end
  end

  always_ff @(posedge clk) begin
    if (odd && s1_valid) begin
      seed_probe <= probe_kind;
      seed_qpi <= s1_qpi;
      seed_pool <= s1_pool;
      seed_offset <= header_kind ? s2_gap_offset : missing_first;
      seed_count <= s2_gap_count;
    end
  end

  // REISSUE FIELDS
  // The descriptor word holds through this cycle, the pool write slot after the decision.
  // The byte offset of the first packet asked for is below 2^19 and a whole number of
  // lines, so the remote address adds it in bits 18:7 and takes the upper bits or their
  // increment, which the decision cycle works out ahead. The PSN does the same above
  // its low six bits, and the rest of a probe's length is subtracted a cycle later,
  // where the request is pushed.
  localparam int REMOTE_LOW = 19;

  logic [63-REMOTE_LOW:0]    remote_above;
  logic [PSN_W-7:0]          psn_above;
  logic [OFFSET_W:0]         psn_low;
  logic                      fields_valid;
  logic                      fields_probe;
  logic [QPI_W-1:0]          fields_qpi;
  logic [POOL_W-1:0]         fields_pool;
  logic [PSN_W-1:0]          fields_psn;
  logic [NPKTS_W-1:0]        fields_npkts;
  logic [63:0]               fields_remote;
  logic [31:0]               fields_rkey;
  logic [DESC_LENGTH_W-1:0]  fields_asked;
  logic [DESC_LENGTH_W-1:0]  fields_length;
  logic [DESC_LENGTH_W-1:0]  fields_bytes;
  logic [DESC_LENGTH_W-1:0]  seed_bytes;
  logic [63:0]               remote;
  logic [REMOTE_LOW-7:0]     remote_middle;

  always_ff @(posedge clk) begin
    if (odd && s1_valid) begin
      remote_above <= s2_desc[DESC_REMOTE + REMOTE_LOW +: 64 - REMOTE_LOW] + 1'b1;
      psn_above <= s2_desc[DESC_PSN + OFFSET_W +: PSN_W - OFFSET_W] + 1'b1;
    end
  end

  assign seed_bytes = DESC_LENGTH_W'({seed_offset, 7'd0}) << s2_pmtu;
  assign remote = s2_desc[DESC_REMOTE +: 64];
  assign remote_middle = (REMOTE_LOW - 6)'(remote[REMOTE_LOW-1:7]) + (REMOTE_LOW - 6)'(seed_bytes[REMOTE_LOW-1:7]);
  assign psn_low = (OFFSET_W + 1)'(s2_desc[DESC_PSN +: OFFSET_W]) + (OFFSET_W + 1)'(seed_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_valid <= 1'b0;
    end else begin
      fields_valid <= !odd && seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd && seed_valid) begin
      fields_probe <= seed_probe;
      fields_qpi <= seed_qpi;
      fields_pool <= seed_pool;
      fields_psn <= {psn_low[OFFSET_W] ? psn_above : s2_desc[DESC_PSN + OFFSET_W +: PSN_W - OFFSET_W], psn_low[OFFSET_W-1:0]};
      fields_npkts <= seed_probe ? s2_desc[DESC_NPKTS +: NPKTS_W] - NPKTS_W'(seed_offset) : seed_count;
      fields_remote <= {remote_middle[REMOTE_LOW-7] ? remote_above : remote[63:REMOTE_LOW], remote_middle[REMOTE_LOW-8:0], remote[6:0]};
      fields_rkey <= s2_desc[DESC_RKEY +: 32];
      fields_asked <= DESC_LENGTH_W'({seed_count, 7'd0}) << s2_pmtu;
      fields_length <= s2_desc[DESC_LENGTH +: DESC_LENGTH_W];
      fields_bytes <= seed_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_push <= 1'b0;
    end else begin
      retry_push <= fields_valid;
    end
  end

  // Every packet of a read but the last carries a whole PMTU, so a gap, which ends
  // before an accepted packet, asks for whole PMTUs, and a probe, which runs to the
  // read's end, for the rest of the read's length.
  always_ff @(posedge clk) begin
    if (fields_valid) begin
      retry_push_qpi <= fields_qpi;
      retry_push_pool <= fields_pool;
      retry_push_probe <= fields_probe;
      retry_push_psn <= fields_psn;
      retry_push_npkts <= fields_npkts;
      retry_push_remote <= fields_remote;
      retry_push_rkey <= fields_rkey;
      retry_push_length <= fields_probe ? fields_length - fields_bytes : fields_asked;
    end
  end

  // FREE LIST
  // A two-stage priority encoder offers the lowest free entry; its answer trails the
  // map by two cycles, so an allocation hides it for that long.
  localparam int GROUPS = 16;
  localparam int GROUP_W = POOL_SIZE / GROUPS;

  logic [GROUPS-1:0]  group_any;
  logic [4:0]         group_first [GROUPS];
  logic [1:0]         alloc_hold;
  logic               encoder_valid;
  logic [POOL_W-1:0]  encoder_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (alloc) begin
        free_map[alloc_pool] <= 1'b0;
      end
      if (free_valid) begin
        free_map[free_pool] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |free_map[GROUP_W * g +: GROUP_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] <= '0;
      for (int i = GROUP_W - 1; i >= 0; i--) begin
        if (free_map[GROUP_W * g + i]) begin
          group_first[g] <= 5'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encoder_valid <= 1'b0;
      encoder_pool <= '0;
    end else begin
      encoder_valid <= |group_any;
      encoder_pool <= '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_any[g]) begin
          encoder_pool <= {4'(g), group_first[g]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_hold <= '0;
    end else if (alloc) begin
      alloc_hold <= 2'd2;
    end else if (alloc_hold != '0) begin
      alloc_hold <= alloc_hold - 1'b1;
    end
  end

  assign alloc_ready = encoder_valid && alloc_hold == '0;
  assign alloc_pool = encoder_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_free <= 10'(POOL_SIZE);
    end else begin
      pool_free <= pool_free + 10'(free_valid) - 10'(alloc);
    end
  end

endmodule
