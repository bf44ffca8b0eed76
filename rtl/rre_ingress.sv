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
  output logic [127:0]           pl_keep,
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
  output logic [POOL_W-1:0]      late_pool,
  output logic [2:0]             late_pmtu
);

  localparam int HEADER_DEPTH = 4;
  localparam int CREDITS = 16;
  localparam int BEAT_W = 1024 + 128 + 1;

  // SLOT PHASE
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // INPUT REGISTER AND SKID BUFFER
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

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_beat <= skid_beat;
    end else if (main_free && take) begin
      main_beat <= {rsp_tlast, rsp_tkeep, rsp_tdata};
    end
    if (!main_free && take) begin
      skid_beat <= {rsp_tlast, rsp_tkeep, rsp_tdata};
    end
  end

  assign pl_valid = main_valid;
  assign {pl_last, pl_keep, pl_data} = main_beat;

  // HEADER QUEUE
  logic [34:0]  header [HEADER_DEPTH];
  logic [1:0]   header_read;
  logic [1:0]   header_write;
  logic [2:0]   header_count;
  logic [2:0]   header_count_next;
  logic         header_pop;

  always_ff @(posedge clk) begin
    if (take_first) begin
      header[header_write] <= rsp_tuser;
    end
  end

  assign header_count_next = header_count + 3'(take_first) - 3'(header_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_read <= '0;
      header_write <= '0;
      header_count <= '0;
    end else begin
      header_read <= header_read + 2'(header_pop);
      header_write <= header_write + 2'(take_first);
      header_count <= header_count_next;
    end
  end

  // PACKET CREDITS
  logic [4:0] inflight_next;

  assign inflight_next = inflight + 5'(take_first) - 5'(done_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight_next;
    end
  end

  // PORT READY
  // Ready leaves a flop, so it promises room for one more beat; a first beat also
  // needs a header slot and a packet credit.
  logic first_next;

  assign first_next = take ? rsp_tlast : first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_tready <= 1'b0;
    end else begin
      rsp_tready <= cleared && !skid_next && (!first_next || (header_count_next != 3'(HEADER_DEPTH) && inflight_next != 5'(CREDITS)));
    end
  end

  // DISPATCH
  // One item a pair, loaded in the odd cycle so the slice reads in the even one. A
  // probe takes a pair that no header wants, or the next one after 16 pairs.
  logic [34:0]   head;
  logic [1:0]    head_slice;
  logic          header_ready;
  logic          probe_pick;
  logic          header_pick;
  logic [3:0]    probe_wait;

  assign head = header[header_read];
  assign head_slice = head[7:6];
  assign header_ready = header_count != '0;
  assign probe_pick = probe_valid && (!header_ready || probe_wait == 4'd15);
  assign header_pick = !probe_pick && header_ready;
  assign probe_taken = odd && retry_room && probe_pick;
  assign header_pop = odd && retry_room && header_pick;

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
      disp_any <= probe_taken || header_pop;
      for (int s = 0; s < SLICES; s++) begin
        disp_valid[s] <= header_pop && head_slice == 2'(s);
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
        disp_kind <= 32'(head_slice) < SLICES ? KIND_HEADER : KIND_UNBUILT;
        disp_qpi <= head[7:0];
        disp_pool <= '0;
        disp_pmtu <= '0;
      end
      disp_row <= head[ROW_W-1:0];
      disp_psn <= head[31:8];
      disp_opcode <= head[33:32];
      disp_error <= head[34];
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
      late_pool <= disp_pool;
      late_pmtu <= disp_pmtu;
    end
  end

endmodule
