module pool_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         late_valid,
  input  logic [1:0]   late_kind,
  input  logic [7:0]   late_qpi,
  input  logic [23:0]  late_psn,
  input  logic [8:0]   late_pool,
  input  logic [2:0]   late_pmtu,
  input  logic         res_refused,
  input  logic         res_error,
  input  logic         res_stray,
  input  logic         res_hit,
  input  logic [8:0]   res_pool,
  input  logic [5:0]   res_offset,
  input  logic [6:0]   res_distance,
  input  logic         res_ahead,
  input  logic [2:0]   res_pmtu,
  input  logic         alloc,
  input  logic         free_valid,
  input  logic [8:0]   free_pool,
  input  logic         desc_valid,
  input  logic         desc_late,
  input  logic         desc_write,
  input  logic [8:0]   desc_pool,
  input  logic [255:0] desc_wdata,
  input  logic [255:0] desc0_rdata,        // read words of the cut memories
  input  logic [255:0] desc1_rdata,
  input  logic [127:0] window_rdata
);

  // GOLDEN AND CANDIDATE
  // Every output and every memory pin of the two units is gathered into one vector.
  localparam int OUT_W = 1 + 1 + 1 + 9 + 8 + 13 + 64 + 32 + 1 + 1 + 8 + 6 + 1 + 8 + 24 + 7 + 64 + 32 + 19
                       + 1 + 9 + 10 + 256 + 3 * (1 + 1 + 8) + 2 * 256 + 128;

  wire [OUT_W-1:0] golden_out;
  wire [OUT_W-1:0] candidate_out;

`define POOL_PORTS(out) \
    .clk(clk), .rst_n(rst_n), .late_valid(late_valid), .late_kind(late_kind), .late_qpi(late_qpi), \
    .late_psn(late_psn), .late_pool(late_pool), .late_pmtu(late_pmtu), .res_refused(res_refused), \
    .res_error(res_error), .res_stray(res_stray), .res_hit(res_hit), .res_pool(res_pool), \
    .res_offset(res_offset), .res_distance(res_distance), .res_ahead(res_ahead), .res_pmtu(res_pmtu), \
    .alloc(alloc), .free_valid(free_valid), .free_pool(free_pool), .desc_valid(desc_valid), \
    .desc_late(desc_late), .desc_write(desc_write), .desc_pool(desc_pool), .desc_wdata(desc_wdata), \
    .mem_desc0_rdata(desc0_rdata), .mem_desc1_rdata(desc1_rdata), .mem_window_rdata(window_rdata), \
    .decide(out[0]), .decide_accept(out[1]), .decide_completes(out[2]), .decide_pool(out[11:3]), \
    .decide_qpi(out[19:12]), .decide_lines(out[32:20]), .decide_host(out[96:33]), .decide_lkey(out[128:97]), \
    .item_quiet(out[129]), .accept_valid(out[130]), .accept_qpi(out[138:131]), \
    .evt_accepted(out[139]), .evt_duplicate(out[140]), .evt_stray(out[141]), .evt_stale(out[142]), \
    .evt_error(out[143]), .evt_refused(out[144]), .retry_push(out[145]), .retry_push_qpi(out[153:146]), \
    .retry_push_psn(out[177:154]), .retry_push_npkts(out[184:178]), .retry_push_remote(out[248:185]), \
    .retry_push_rkey(out[280:249]), .retry_push_length(out[299:281]), .alloc_ready(out[300]), \
    .alloc_pool(out[309:301]), .pool_free(out[319:310]), .desc_rdata(out[575:320]), \
    .mem_desc0_ce(out[576]), .mem_desc0_we(out[577]), .mem_desc0_addr(out[585:578]), \
    .mem_desc1_ce(out[586]), .mem_desc1_we(out[587]), .mem_desc1_addr(out[595:588]), \
    .mem_window_ce(out[596]), .mem_window_we(out[597]), .mem_window_addr(out[605:598]), \
    .mem_desc0_wdata(out[861:606]), .mem_desc1_wdata(out[1117:862]), .mem_window_wdata(out[1245:1118])

  rre_pool golden (`POOL_PORTS(golden_out));
  `CANDIDATE candidate (`POOL_PORTS(candidate_out));

  // SLOT PHASE
  // The same phase flop as the unit's, for the assumption below.
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // DESCRIPTOR OF A PROBE
  // A probe read in an odd slot gets its descriptor word in the next cycle.
  logic       probe_read;
  logic [8:0] probe_pool;

  always_ff @(posedge clk) begin
    probe_read <= rst_n && odd && late_valid && late_kind == 2'd2;
    probe_pool <= late_pool | res_pool;
  end

  wire [255:0] probe_word = probe_pool[8] ? desc1_rdata : desc0_rdata;
  wire [6:0]   probe_count = probe_word[217:211];

  always_comb begin
`ifdef ASSUME_PROBE_COUNT
    if (probe_read) begin
      assume (probe_count >= 7'd1 && probe_count <= 7'd64);
    end
`endif
    assert (golden_out == candidate_out);
  end

endmodule
