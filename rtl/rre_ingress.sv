// Response input register, header queue, dispatch and payload credits.
module rre_ingress
  import rre_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cleared,

  // Response stream
  input  logic                   rsp_tvalid,
  output logic                   rsp_tready,
  input  logic [1023:0]          rsp_tdata,
  input  logic [127:0]           rsp_tkeep,
  input  logic                   rsp_tlast,
  input  logic [34:0]            rsp_tuser,

  // Beats toward the payload path
  output logic                   pl_valid,
  input  logic                   pl_ready,
  output logic [1023:0]          pl_data,
  output logic [6:0]             pl_bytes,        // 0 means 128
  output logic                   pl_last,

  // Packet credits
  input  logic                   done_valid,
  output logic [4:0]             inflight,

  // Timer probes and reissue room from retire
  input  logic                   probe_valid,
  input  logic [QPI_W-1:0]       probe_qpi,
  input  logic [POOL_W-1:0]      probe_pool,
  input  logic [2:0]             probe_pmtu,
  output logic                   probe_taken,
  input  logic                   retry_room,

  // Dispatch toward the slices, even slot
  output logic [SLICES-1:0]      disp_valid,
  output logic [ROW_W-1:0]       disp_row,
  output logic [ROWS-1:0]        disp_rows,       // disp_row as one hot
  output logic [PSN_W-1:0]       disp_psn,
  output logic [1:0]             disp_opcode,
  output logic                   disp_error,

  // Item dispatched, seen by retire
  output logic                   disp_any,
  output logic [QPI_W-1:0]       disp_qpi,

  // Item toward the pool, pool read slot
  output logic                   late_valid,
  output logic [1:0]             late_kind,
  output logic [QPI_W-1:0]       late_qpi,
  output logic [PSN_W-1:0]       late_psn,
  output logic [POOL_W-1:0]      late_pool,
  output logic [2:0]             late_pmtu
);

  localparam int HEADER_DEPTH = 4;
  localparam int CREDITS = 16;
  localparam int BEAT_W = 1024 + 7 + 1;

  // SLOT PHASE
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // BYTE COUNT OF THE PORT BEAT
  // The keep is a run from byte 0, so bit j of the count is set when the run ends
  // in [k * 2^j, (k + 1) * 2^j) for an odd k. A full beat gives 0.
  logic [6:0] rsp_bytes;

  always_comb begin
    rsp_bytes = '0;
    for (int j = 0; j < 7; j++) begin
      for (int k = 1; k * (1 << j) < 128; k += 2) begin
        rsp_bytes[j] = rsp_bytes[j] | (rsp_tkeep[k * (1 << j) - 1] & !rsp_tkeep[(k + 1) * (1 << j) - 1]);
      end
    end
  end

  // INPUT REGISTER AND SKID BUFFER
  // Both registers load the port whenever they may, so that the port valid reaches
  // only the state flops.
  logic               take;
  logic               take_first;
  logic               first_beat;
  logic               main_valid;
  logic               main_free;
  logic [BEAT_W-1:0]  main_beat;
  logic               skid_valid;
  logic [BEAT_W-1:0]  skid_beat;
  logic               skid_next;

  assign take = rsp_tvalid && rsp_tready;
  assign take_first = take && first_beat;
  assign main_free = !main_valid || pl_ready;
  assign skid_next = skid_valid ? !main_free : take && !main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        first_beat <= rsp_tlast;
      end
      if (main_free) begin
        main_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
    end
  end

  // Copies of the skid flag pick and load the registers, one for each 64 bits, and
  // must stay apart in synthesis.
  localparam int GROUP_W = 64;
  localparam int GROUPS = (BEAT_W + GROUP_W - 1) / GROUP_W;

  logic [GROUPS-1:0]  group_skid;
  logic [BEAT_W-1:0]  port_beat;

  assign port_beat = {rsp_tlast, rsp_bytes, rsp_tdata};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_skid <= '0;
    end else begin
      group_skid <= {GROUPS{skid_next}};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW = g * GROUP_W;
    localparam int BITS = BEAT_W - LOW < GROUP_W ? BEAT_W - LOW : GROUP_W;

    always_ff @(posedge clk) begin
      if (main_free) begin
        main_beat[LOW +: BITS] <= group_skid[g] ? skid_beat[LOW +: BITS] : port_beat[LOW +: BITS];
      end
      if (!group_skid[g]) begin
        skid_beat[LOW +: BITS] <= port_beat[LOW +: BITS];
      end
    end
  end

  assign pl_valid = main_valid;
  assign {pl_last, pl_bytes, pl_data} = main_beat;

  // HEADER QUEUE
  // The slot at the write pointer is free unless the queue is full, so it takes the
  // port header in every cycle.
  logic [34:0]  header [HEADER_DEPTH];
  logic [1:0]   header_read;
  logic [1:0]   header_write;
  logic [2:0]   header_count;
  logic [2:0]   header_kept;
  logic         header_pop;
  logic         port_ready;
  logic         port_pick;

  always_ff @(posedge clk) begin
    if (header_count != 3'(HEADER_DEPTH)) begin
      header[header_write] <= rsp_tuser;
    end
  end

  assign header_kept = header_count - 3'(header_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_read <= '0;
      header_write <= '0;
      header_count <= '0;
    end else begin
      header_read <= header_read + 2'(header_pop);
      header_write <= header_write + 2'(take_first && !port_ready);
      header_count <= take_first && !port_ready ? header_kept + 1'b1 : header_kept;
    end
  end

  // PACKET CREDITS
  logic [4:0] inflight_kept;

  assign inflight_kept = inflight - 5'(done_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= take_first ? inflight_kept + 1'b1 : inflight_kept;
    end
  end

  // PORT READY
  // Ready leaves a flop, so it promises room for one more beat; a first beat also
  // needs a header slot and a packet credit. Both outcomes of the port handshake are
  // worked out from flops, and the handshake only picks one.
  logic room_kept;
  logic room_taken;
  logic ready_idle;
  logic ready_taken;

  assign room_kept = header_kept != 3'(HEADER_DEPTH) && inflight_kept != 5'(CREDITS);
  assign room_taken = header_kept != 3'(HEADER_DEPTH - 1) && inflight_kept != 5'(CREDITS - 1);
  assign ready_idle = cleared && !(skid_valid && !main_free) && (!first_beat || room_kept);
  assign ready_taken = cleared && main_free && (!rsp_tlast || (first_beat ? room_taken : room_kept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_tready <= 1'b0;
    end else begin
      rsp_tready <= take ? ready_taken : ready_idle;
    end
  end

  // DISPATCH
  // One item a pair, loaded in the odd cycle so the slice reads in the even one. A
  // probe takes a pair that no header wants, or the next one after 16 pairs. A first
  // beat taken in an odd cycle, with the queue empty and no probe waiting, sends its
  // header straight to dispatch, so that no header waits a cycle for its slot.
  logic [34:0]   head;
  logic [34:0]   pick;
  logic [1:0]    pick_slice;
  logic          header_ready;
  logic          probe_pick;
  logic          header_pick;
  logic [3:0]    probe_wait;

  assign head = header[header_read];
  assign header_ready = header_count != '0;
  assign pick = header_ready ? head : rsp_tuser;
  assign pick_slice = pick[7:6];
  assign probe_pick = probe_valid && (!header_ready || probe_wait == 4'd15);
  assign header_pick = !probe_pick && header_ready;
  assign probe_taken = odd && retry_room && probe_pick;
  assign header_pop = odd && retry_room && header_pick;
  assign port_ready = odd && retry_room && !probe_valid && !header_ready && first_beat;
  assign port_pick = port_ready && take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_wait <= '0;
    end else if (probe_taken) begin
      probe_wait <= '0;
    end else if (odd && probe_valid && header_pop && probe_wait != 4'd15) begin
      probe_wait <= probe_wait + 1'b1;
    end
  end

  logic [1:0]        disp_kind;
  logic [POOL_W-1:0] disp_pool;
  logic [2:0]        disp_pmtu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
      disp_any <= 1'b0;
    end else if (odd) begin
      disp_any <= probe_taken || header_pop || port_pick;
      for (int s = 0; s < SLICES; s++) begin
        disp_valid[s] <= (header_pop || port_pick) && pick_slice == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      if (probe_taken) begin
        disp_kind <= KIND_PROBE;
        disp_qpi <= probe_qpi;
        disp_pool <= probe_pool;
        disp_pmtu <= probe_pmtu;
      end else begin
        disp_kind <= 32'(pick_slice) < SLICES ? KIND_HEADER : KIND_UNBUILT;
        disp_qpi <= pick[7:0];
        disp_pool <= '0;
        disp_pmtu <= '0;
      end
      disp_row <= pick[ROW_W-1:0];
      disp_rows <= ROWS'(1) << pick[ROW_W-1:0];
      disp_psn <= pick[31:8];
      disp_opcode <= pick[33:32];
      disp_error <= pick[34];
    end
  end

  // LATE COPY FOR THE POOL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else if (odd) begin
      late_valid <= disp_any;
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      late_kind <= disp_kind;
      late_qpi <= disp_qpi;
      late_psn <= disp_psn;
      late_pool <= disp_pool;
      late_pmtu <= disp_pmtu;
    end
  end

endmodule
