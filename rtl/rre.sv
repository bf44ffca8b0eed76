// Read-response engine with selective retry.
module rre
  import rre_pkg::*;
#(
  parameter int SLICES = 1,
  parameter int RING_NODE = 0
) (
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Response stream
  input  logic          rsp_tvalid,
  output logic          rsp_tready,
  input  logic [1023:0] rsp_tdata,
  input  logic [127:0]  rsp_tkeep,
  input  logic          rsp_tlast,
  input  logic [34:0]   rsp_tuser,

  // Read registration
  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_op,
  input  logic [7:0]    req_qpi,
  input  logic [23:0]   req_psn,
  input  logic [6:0]    req_npkts,
  input  logic [2:0]    req_pmtu,
  input  logic [63:0]   req_host_addr,
  input  logic [63:0]   req_remote_addr,
  input  logic [31:0]   req_lkey,
  input  logic [31:0]   req_rkey,
  input  logic [31:0]   req_length,
  input  logic          req_last,

  // Host write
  output logic          hw_tvalid,
  input  logic          hw_tready,
  output logic [1023:0] hw_tdata,
  output logic [127:0]  hw_tkeep,
  output logic          hw_tlast,
  output logic [96:0]   hw_tuser,

  // Acknowledgment, reissue and completion
  output logic          ack_valid,
  input  logic          ack_ready,
  output logic [7:0]    ack_qpi,
  output logic [23:0]   ack_psn,
  output logic          retry_valid,
  input  logic          retry_ready,
  output logic [7:0]    retry_qpi,
  output logic [23:0]   retry_psn,
  output logic [6:0]    retry_npkts,
  output logic [63:0]   retry_remote_addr,
  output logic [31:0]   retry_rkey,
  output logic [31:0]   retry_length,
  output logic          cq_valid,
  input  logic          cq_ready,
  output logic [7:0]    cq_qpi,
  output logic [23:0]   cq_psn,
  output logic [31:0]   cq_length,
  output logic [1:0]    cq_status,
  output logic          cq_last,

  // Register ring
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [7:0]    ring_out_data
);

  // RESETS
  // Each valid and ready port has its own copy of its synchronizer's last stage, so
  // that the gate below is one flop and one gate from the port.
  localparam int PORT_GATES = 6;

  logic                  core_rst_sync_n;
  logic [PORT_GATES-1:0] core_port_rst_n;
  logic                  ring_rst_sync_n;
  logic [1:0]            ring_port_rst_n;

  rre_reset_sync #(.PORTS(PORT_GATES)) u_core_reset (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_sync_n),
    .port_rst_n (core_port_rst_n)
  );

  rre_reset_sync #(.PORTS(2)) u_ring_reset (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ring_rst_sync_n),
    .port_rst_n (ring_port_rst_n)
  );

  // The units reset synchronously, so each takes the core reset through a flop of its
  // own a cycle later. The pin then reaches only these flops and the port gates below,
  // and the wide reset nets start at a flop with a whole cycle.
  logic              ingress_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              pool_rst_n;
  logic              place_rst_n;
  logic              payload_rst_n;
  logic              rotate_rst_n;
  logic              retire_rst_n;
  logic              csr_rst_n;

  always_ff @(posedge core_clk) begin
    ingress_rst_n <= core_rst_sync_n;
    slice_rst_n <= {SLICES{core_rst_sync_n}};
    pool_rst_n <= core_rst_sync_n;
    place_rst_n <= core_rst_sync_n;
    payload_rst_n <= core_rst_sync_n;
    rotate_rst_n <= core_rst_sync_n;
    retire_rst_n <= core_rst_sync_n;
    csr_rst_n <= core_rst_sync_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // UNIT LINKS
  logic                               cleared;
  logic [SLICES-1:0]                  slice_cleared;
  logic [9:0]                         pool_free;
  logic [2:0]                         cfg_retry_limit;
  logic [15:0]                        cfg_timer_tick;
  logic                               evt_accepted;
  logic                               evt_duplicate;
  logic                               evt_stray;
  logic                               evt_stale;
  logic                               evt_error;
  logic                               evt_refused;
  logic                               evt_reissued;
  logic                               evt_completed;

  logic                               ingress_ready;
  logic                               pl_valid;
  logic                               pl_ready;
  logic [1023:0]                      pl_data;
  logic [6:0]                         pl_bytes;
  logic                               pl_last;
  logic [4:0]                         inflight;

  logic                               beat_valid;
  logic                               beat_ready;
  logic [1023:0]                      beat_data;
  logic                               beat_last;
  logic [6:0]                         beat_bytes;

  logic [SLICES-1:0]                  disp_valid;
  logic [ROW_W-1:0]                   disp_row;
  logic [ROWS-1:0]                    disp_rows;
  logic [PSN_W-1:0]                   disp_psn;
  logic [1:0]                         disp_opcode;
  logic                               disp_error;
  logic                               disp_any;
  logic [QPI_W-1:0]                   disp_qpi;
  logic                               late_valid;
  logic [1:0]                         late_kind;
  logic [QPI_W-1:0]                   late_qpi;
  logic [PSN_W-1:0]                   late_psn;
  logic [POOL_W-1:0]                  late_pool;
  logic [2:0]                         late_pmtu;

  logic [SLICES-1:0]                  res_refused;
  logic [SLICES-1:0]                  res_error;
  logic [SLICES-1:0]                  res_stray;
  logic [SLICES-1:0]                  res_hit;
  logic [SLICES-1:0][POOL_W-1:0]      res_pool;
  logic [SLICES-1:0][OFFSET_W-1:0]    res_offset;
  logic [SLICES-1:0][NPKTS_W-1:0]     res_distance;
  logic [SLICES-1:0]                  res_ahead;
  logic [SLICES-1:0][2:0]             res_pmtu;

  logic [SLICES-1:0]                  ctl_valid;
  logic                               ctl_read;
  logic                               ctl_flush;
  logic                               ctl_open;
  logic                               ctl_walk;
  logic                               ctl_write;
  logic [ROW_W-1:0]                   ctl_row;
  logic [CTX_W-1:0]                   ctl_context;
  logic [1:0]                         ctl_mark;
  logic [ENTRY_USED_W-1:0]            ctl_entry;
  logic [ROW_W-1:0]                   query_row;
  logic [SLICES-1:0]                  query_full;
  logic [SLICES-1:0]                  reg_open;
  logic [SLICES-1:0][2:0]             reg_pmtu;
  logic [SLICES-1:0][3:0]             walk_head;
  logic [SLICES-1:0][4:0]             walk_count;
  logic [SLICES-1:0][4:0]             seq_count;
  logic [SLICES-1:0]                  walk_valid;
  logic [ROW_W-1:0]                   walk_row;
  logic [SLICES-1:0][ENTRIES-1:0][WALK_W-1:0] walk_entries;
  logic [SLICES-1:0][63:0]            busy_rows;
  logic [SLICES-1:0]                  head_free;
  logic [ROW_W-1:0]                   head_free_row;

  logic                               decide;
  logic                               decide_accept;
  logic                               decide_completes;
  logic [POOL_W-1:0]                  decide_pool;
  logic [QPI_W-1:0]                   decide_qpi;
  logic [12:0]                        decide_lines;
  logic [63:0]                        decide_host;
  logic [31:0]                        decide_lkey;

  logic                               dec_valid;
  logic                               dec_ready;
  logic                               dec_accept;
  logic [56:0]                        dec_line;
  logic [6:0]                         dec_rotate;
  logic [31:0]                        dec_lkey;
  logic [POOL_W-1:0]                  dec_pool;
  logic                               dec_completes;

  logic                               done_valid;
  logic                               done_accept;
  logic [POOL_W-1:0]                  done_pool;
  logic                               done_completes;

  logic                               item_quiet;
  logic                               accept_valid;
  logic [QPI_W-1:0]                   accept_qpi;
  logic                               retry_push;
  logic [QPI_W-1:0]                   retry_push_qpi;
  logic [PSN_W-1:0]                   retry_push_psn;
  logic [NPKTS_W-1:0]                 retry_push_npkts;
  logic [63:0]                        retry_push_remote;
  logic [31:0]                        retry_push_rkey;
  logic [DESC_LENGTH_W-1:0]           retry_push_length;
  logic [POOL_W-1:0]                  retry_push_pool;
  logic                               retry_push_probe;
  logic                               retry_room;

  logic                               alloc_ready;
  logic [POOL_W-1:0]                  alloc_pool;
  logic                               alloc;
  logic                               pool_free_valid;
  logic [POOL_W-1:0]                  pool_free_index;
  logic                               desc_valid;
  logic                               desc_late;
  logic                               desc_write;
  logic [POOL_W-1:0]                  desc_pool;
  logic [DESC_W-1:0]                  desc_wdata;
  logic [DESC_W-1:0]                  desc_rdata;

  logic                               probe_valid;
  logic [QPI_W-1:0]                   probe_qpi;
  logic [POOL_W-1:0]                  probe_pool;
  logic [2:0]                         probe_pmtu;
  logic                               probe_taken;

  logic                               hw_valid;
  logic                               req_ready_unit;
  logic                               ack_valid_unit;
  logic                               retry_valid_unit;
  logic                               cq_valid_unit;
  logic                               ring_in_ready_unit;
  logic                               ring_out_valid_unit;

  assign cleared = &slice_cleared;

  // INGRESS
  rre_ingress #(.SLICES(SLICES)) u_ingress (
    .clk         (core_clk),
    .rst_n       (ingress_rst_n),
    .cleared     (cleared),
    .rsp_tvalid  (rsp_tvalid),
    .rsp_tready  (ingress_ready),
    .rsp_tdata   (rsp_tdata),
    .rsp_tkeep   (rsp_tkeep),
    .rsp_tlast   (rsp_tlast),
    .rsp_tuser   (rsp_tuser),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_data     (pl_data),
    .pl_bytes    (pl_bytes),
    .pl_last     (pl_last),
    .done_valid  (done_valid),
    .inflight    (inflight),
    .probe_valid (probe_valid),
    .probe_qpi   (probe_qpi),
    .probe_pool  (probe_pool),
    .probe_pmtu  (probe_pmtu),
    .probe_taken (probe_taken),
    .retry_room  (retry_room),
    .disp_valid  (disp_valid),
    .disp_row    (disp_row),
    .disp_rows   (disp_rows),
    .disp_psn    (disp_psn),
    .disp_opcode (disp_opcode),
    .disp_error  (disp_error),
    .disp_any    (disp_any),
    .disp_qpi    (disp_qpi),
    .late_valid  (late_valid),
    .late_kind   (late_kind),
    .late_qpi    (late_qpi),
    .late_psn    (late_psn),
    .late_pool   (late_pool),
    .late_pmtu   (late_pmtu)
  );

  // SLICES
  // A hardened slice is stitched in its own layout, so its scan inputs stay open here
  // until the chains of the level that holds it are joined.
  logic [SLICES-1:0][1:0] slice_scan_out;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    rre_slice u_slice (
      .clk          (core_clk),
      .rst_n        (slice_rst_n[s]),
      .cleared      (slice_cleared[s]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (2'b00),
      .scan_out     (slice_scan_out[s]),
      .disp_valid   (disp_valid[s]),
      .disp_row     (disp_row),
      .disp_rows    (disp_rows),
      .disp_psn     (disp_psn),
      .disp_opcode  (disp_opcode),
      .disp_error   (disp_error),
      .ctl_valid    (ctl_valid[s]),
      .ctl_read     (ctl_read),
      .ctl_flush    (ctl_flush),
      .ctl_open     (ctl_open),
      .ctl_walk     (ctl_walk),
      .ctl_write    (ctl_write),
      .ctl_row      (ctl_row),
      .ctl_context  (ctl_context),
      .ctl_mark     (ctl_mark),
      .ctl_entry    (ctl_entry),
      .reg_open     (reg_open[s]),
      .seq_count    (seq_count[s]),
      .walk_valid   (walk_valid[s]),
      .walk_row     (walk_row),
      .reg_pmtu     (reg_pmtu[s]),
      .walk_head    (walk_head[s]),
      .walk_count   (walk_count[s]),
      .walk_entries (walk_entries[s]),
      .busy_rows    (busy_rows[s]),
      .query_row    (query_row),
      .query_full   (query_full[s]),
      .free_valid   (head_free[s]),
      .free_row     (head_free_row),
      .res_refused  (res_refused[s]),
      .res_error    (res_error[s]),
      .res_stray    (res_stray[s]),
      .res_hit      (res_hit[s]),
      .res_pool     (res_pool[s]),
      .res_offset   (res_offset[s]),
      .res_distance (res_distance[s]),
      .res_ahead    (res_ahead[s]),
      .res_pmtu     (res_pmtu[s])
    );
  end

  // POOL
  rre_pool #(.SLICES(SLICES)) u_pool (
    .clk               (core_clk),
    .rst_n             (pool_rst_n),
    .late_valid        (late_valid),
    .late_kind         (late_kind),
    .late_qpi          (late_qpi),
    .late_psn          (late_psn),
    .late_pool         (late_pool),
    .late_pmtu         (late_pmtu),
    .res_refused       (res_refused),
    .res_error         (res_error),
    .res_stray         (res_stray),
    .res_hit           (res_hit),
    .res_pool          (res_pool),
    .res_offset        (res_offset),
    .res_distance      (res_distance),
    .res_ahead         (res_ahead),
    .res_pmtu          (res_pmtu),
    .decide            (decide),
    .decide_accept     (decide_accept),
    .decide_completes  (decide_completes),
    .decide_pool       (decide_pool),
    .decide_qpi        (decide_qpi),
    .decide_lines      (decide_lines),
    .decide_host       (decide_host),
    .decide_lkey       (decide_lkey),
    .item_quiet        (item_quiet),
    .accept_valid      (accept_valid),
    .accept_qpi        (accept_qpi),
    .evt_accepted      (evt_accepted),
    .evt_duplicate     (evt_duplicate),
    .evt_stray         (evt_stray),
    .evt_stale         (evt_stale),
    .evt_error         (evt_error),
    .evt_refused       (evt_refused),
    .retry_push        (retry_push),
    .retry_push_qpi    (retry_push_qpi),
    .retry_push_psn    (retry_push_psn),
    .retry_push_npkts  (retry_push_npkts),
    .retry_push_remote (retry_push_remote),
    .retry_push_rkey   (retry_push_rkey),
    .retry_push_length (retry_push_length),
    .retry_push_pool   (retry_push_pool),
    .retry_push_probe  (retry_push_probe),
    .alloc_ready       (alloc_ready),
    .alloc_pool        (alloc_pool),
    .alloc             (alloc),
    .free_valid        (pool_free_valid),
    .free_pool         (pool_free_index),
    .pool_free         (pool_free),
    .desc_valid        (desc_valid),
    .desc_late         (desc_late),
    .desc_write        (desc_write),
    .desc_pool         (desc_pool),
    .desc_wdata        (desc_wdata),
    .desc_rdata        (desc_rdata)
  );

  // PLACE
  rre_place u_place (
    .clk              (core_clk),
    .rst_n            (place_rst_n),
    .decide           (decide),
    .decide_accept    (decide_accept),
    .decide_completes (decide_completes),
    .decide_pool      (decide_pool),
    .decide_lines     (decide_lines),
    .decide_host      (decide_host),
    .decide_lkey      (decide_lkey),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_accept       (dec_accept),
    .dec_line         (dec_line),
    .dec_rotate       (dec_rotate),
    .dec_lkey         (dec_lkey),
    .dec_pool         (dec_pool),
    .dec_completes    (dec_completes)
  );

  // PAYLOAD PATH
  rre_payload u_payload (
    .clk        (core_clk),
    .rst_n      (payload_rst_n),
    .pl_valid   (pl_valid),
    .pl_ready   (pl_ready),
    .pl_data    (pl_data),
    .pl_bytes   (pl_bytes),
    .pl_last    (pl_last),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_bytes (beat_bytes)
  );

  rre_rotate u_rotate (
    .clk            (core_clk),
    .rst_n          (rotate_rst_n),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_bytes     (beat_bytes),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_accept     (dec_accept),
    .dec_line       (dec_line),
    .dec_rotate     (dec_rotate),
    .dec_lkey       (dec_lkey),
    .dec_pool       (dec_pool),
    .dec_completes  (dec_completes),
    .hw_tvalid      (hw_valid),
    .hw_tready      (hw_tready),
    .hw_tdata       (hw_tdata),
    .hw_tkeep       (hw_tkeep),
    .hw_tlast       (hw_tlast),
    .hw_tuser       (hw_tuser),
    .done_valid     (done_valid),
    .done_accept    (done_accept),
    .done_pool      (done_pool),
    .done_completes (done_completes)
  );

  // RETIRE
  rre_retire #(.SLICES(SLICES)) u_retire (
    .clk               (core_clk),
    .rst_n             (retire_rst_n),
    .cleared           (cleared),
    .req_valid         (req_valid),
    .req_ready         (req_ready_unit),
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
    .ctl_valid         (ctl_valid),
    .ctl_read          (ctl_read),
    .ctl_flush         (ctl_flush),
    .ctl_open          (ctl_open),
    .ctl_walk          (ctl_walk),
    .ctl_write         (ctl_write),
    .ctl_row           (ctl_row),
    .ctl_context       (ctl_context),
    .ctl_mark          (ctl_mark),
    .ctl_entry         (ctl_entry),
    .query_row         (query_row),
    .query_full        (query_full),
    .reg_open          (reg_open),
    .reg_pmtu          (reg_pmtu),
    .walk_head         (walk_head),
    .walk_count        (walk_count),
    .seq_count         (seq_count),
    .walk_valid        (walk_valid),
    .walk_row          (walk_row),
    .walk_entries      (walk_entries),
    .busy_rows         (busy_rows),
    .head_free         (head_free),
    .head_free_row     (head_free_row),
    .alloc_ready       (alloc_ready),
    .alloc_pool        (alloc_pool),
    .alloc             (alloc),
    .pool_free_valid   (pool_free_valid),
    .pool_free_index   (pool_free_index),
    .desc_valid        (desc_valid),
    .desc_late         (desc_late),
    .desc_write        (desc_write),
    .desc_pool         (desc_pool),
    .desc_wdata        (desc_wdata),
    .desc_rdata        (desc_rdata),
    .decide            (decide),
    .decide_completes  (decide_completes),
    .decide_qpi        (decide_qpi),
    .item_quiet        (item_quiet),
    .accept_valid      (accept_valid),
    .accept_qpi        (accept_qpi),
    .retry_push        (retry_push),
    .retry_push_qpi    (retry_push_qpi),
    .retry_push_psn    (retry_push_psn),
    .retry_push_npkts  (retry_push_npkts),
    .retry_push_remote (retry_push_remote),
    .retry_push_rkey   (retry_push_rkey),
    .retry_push_length (retry_push_length),
    .retry_push_pool   (retry_push_pool),
    .retry_push_probe  (retry_push_probe),
    .disp_any          (disp_any),
    .disp_valid        (disp_valid),
    .late_valid        (late_valid),
    .disp_qpi          (disp_qpi),
    .retry_room        (retry_room),
    .done_valid        (done_valid),
    .done_accept       (done_accept),
    .done_pool         (done_pool),
    .done_completes    (done_completes),
    .inflight          (inflight),
    .probe_valid       (probe_valid),
    .probe_qpi         (probe_qpi),
    .probe_pool        (probe_pool),
    .probe_pmtu        (probe_pmtu),
    .probe_taken       (probe_taken),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_timer_tick    (cfg_timer_tick),
    .evt_reissued      (evt_reissued),
    .evt_completed     (evt_completed),
    .retry_valid       (retry_valid_unit),
    .retry_ready       (retry_ready),
    .retry_qpi         (retry_qpi),
    .retry_psn         (retry_psn),
    .retry_npkts       (retry_npkts),
    .retry_remote_addr (retry_remote_addr),
    .retry_rkey        (retry_rkey),
    .retry_length      (retry_length),
    .ack_valid         (ack_valid_unit),
    .ack_ready         (ack_ready),
    .ack_qpi           (ack_qpi),
    .ack_psn           (ack_psn),
    .cq_valid          (cq_valid_unit),
    .cq_ready          (cq_ready),
    .cq_qpi            (cq_qpi),
    .cq_psn            (cq_psn),
    .cq_length         (cq_length),
    .cq_status         (cq_status),
    .cq_last           (cq_last)
  );

  // REGISTERS
  rre_csr #(
    .RING_NODE (RING_NODE),
    .SLICES    (SLICES)
  ) u_csr (
    .core_clk        (core_clk),
    .core_rst_n      (csr_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready_unit),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid_unit),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_timer_tick  (cfg_timer_tick),
    .evt_accepted    (evt_accepted),
    .evt_duplicate   (evt_duplicate),
    .evt_stray       (evt_stray),
    .evt_stale       (evt_stale),
    .evt_error       (evt_error),
    .evt_refused     (evt_refused),
    .evt_reissued    (evt_reissued),
    .evt_completed   (evt_completed),
    .sts_cleared     (cleared),
    .sts_pool_free   (pool_free)
  );

  // HANDSHAKE OUTPUTS
  // The synchronized resets fall with their pins, so no port completes a transfer on
  // the first edge of a reset.
  assign rsp_tready = ingress_ready && core_port_rst_n[0];
  assign req_ready = req_ready_unit && core_port_rst_n[1];
  assign hw_tvalid = hw_valid && core_port_rst_n[2];
  assign ack_valid = ack_valid_unit && core_port_rst_n[3];
  assign retry_valid = retry_valid_unit && core_port_rst_n[4];
  assign cq_valid = cq_valid_unit && core_port_rst_n[5];
  assign ring_in_ready = ring_in_ready_unit && ring_port_rst_n[0];
  assign ring_out_valid = ring_out_valid_unit && ring_port_rst_n[1];

endmodule
