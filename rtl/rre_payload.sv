// Payload alignment queue with its SRAM overflow FIFO.
module rre_payload (
  input  logic          clk,
  input  logic          rst_n,

  // Response beats from ingress
  input  logic          pl_valid,
  output logic          pl_ready,
  input  logic [1023:0] pl_data,
  input  logic [6:0]    pl_bytes,       // 0 means 128
  input  logic          pl_last,

  // Beats to the rotator
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [1023:0] beat_data,
  output logic          beat_last,
  output logic [6:0]    beat_bytes      // 0 means 128
);

  localparam int STORE_DEPTH = 9;       // the head register is the tenth beat
  localparam int FIFO_DEPTH = 64;

  // QUEUE STATE
  logic          head_valid;
  logic          head_last;
  logic [6:0]    head_bytes;
  logic [1023:0] head_data;
  logic [1023:0] store_data [STORE_DEPTH];
  logic          store_last [STORE_DEPTH];
  logic [6:0]    store_bytes [STORE_DEPTH];
  logic [3:0]    store_read;
  logic [3:0]    store_write;
  logic [3:0]    store_count;

  // FIFO STATE
  logic [5:0]    fifo_read;
  logic [5:0]    fifo_tail;
  logic [6:0]    fifo_count;
  logic          read_pending;       // SRAM word arrives this cycle
  logic          side_last [FIFO_DEPTH];
  logic [6:0]    side_bytes [FIFO_DEPTH];
  logic          side_read_last;
  logic [6:0]    side_read_bytes;
  logic [1023:0] fifo_rdata;

  // ROUTING
  // The macros take one access a cycle. While the FIFO holds beats and the queue
  // has room, the FIFO drains and the input waits. A read counts against the queue
  // from its issue, since its word lands one cycle later.
  // A beat that meets a full queue is written to the macros, so that their inputs
  // come from flops alone. If the head leaves in the same cycle, the beat goes
  // straight into the queue instead and the write pointer stays, which drops that
  // write. A full queue with a steady stream then costs no input cycles.
  logic [3:0]    queue_level;
  logic          queue_full;
  logic          fifo_empty;
  logic          fifo_full;
  logic          direct;
  logic          drain;
  logic          fifo_write;
  logic          fifo_push;

  assign queue_level = store_count + 4'(head_valid) + 4'(read_pending);
  assign queue_full = queue_level == 4'(STORE_DEPTH + 1);
  assign fifo_empty = fifo_count == 7'd0;
  assign fifo_full = fifo_count == 7'(FIFO_DEPTH);
  assign drain = !fifo_empty && !queue_full;
  assign pl_ready = (fifo_empty && !read_pending) || (!fifo_empty && queue_full && !fifo_full);
  assign direct = fifo_empty && !read_pending && (!queue_full || beat_ready);
  assign fifo_write = pl_valid && pl_ready && queue_full;
  assign fifo_push = pl_valid && pl_ready && !direct;

  // SRAM FIFO
  logic          fifo_ce;
  logic [5:0]    fifo_address;

  assign fifo_ce = fifo_write || drain;
  assign fifo_address = drain ? fifo_read : fifo_tail;

  for (genvar i = 0; i < 4; i++) begin : gen_bank
    rre_sram #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (256)
    ) u_sram (
      .clk   (clk),
      .ce    (fifo_ce),
      .we    (!drain),
      .addr  (fifo_address),
      .wdata (pl_data[256 * i +: 256]),
      .rdata (fifo_rdata[256 * i +: 256])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      read_pending <= 1'b0;
    end else begin
      fifo_read <= fifo_read + 6'(drain);
      fifo_tail <= fifo_tail + 6'(fifo_push);
      fifo_count <= fifo_count + 7'(fifo_push) - 7'(drain);
      read_pending <= drain;
    end
  end

  // Last flag and byte count beside the macros
  always_ff @(posedge clk) begin
    if (fifo_write) begin
      side_last[fifo_tail] <= pl_last;
      side_bytes[fifo_tail] <= pl_bytes;
    end
    if (drain) begin
      side_read_last <= side_last[fifo_read];
      side_read_bytes <= side_bytes[fifo_read];
    end
  end

  // QUEUE INPUT
  logic          push;
  logic [1023:0] in_data;
  logic          in_last;
  logic [6:0]    in_bytes;

  assign push = read_pending || (pl_valid && pl_ready && direct);
  // Copies of the read flag pick the data, one for each 64 bits, and must stay apart
  // in synthesis.
  localparam int PICK_GROUPS = 16;

  logic [PICK_GROUPS-1:0] pick_fifo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_fifo <= '0;
    end else begin
      pick_fifo <= {PICK_GROUPS{drain}};
    end
  end

  for (genvar g = 0; g < PICK_GROUPS; g++) begin : gen_pick
    assign in_data[64 * g +: 64] = pick_fifo[g] ? fifo_rdata[64 * g +: 64] : pl_data[64 * g +: 64];
  end

  assign in_last = read_pending ? side_read_last : pl_last;
  assign in_bytes = read_pending ? side_read_bytes : pl_bytes;

  // ALIGNMENT QUEUE
  // The head is a register of its own so that the rotator sees no read mux.
  logic          head_load;
  logic          from_store;
  logic          to_store;

  assign head_load = !head_valid || beat_ready;
  assign from_store = head_load && store_count != '0;
  assign to_store = push && !(head_load && store_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      if (head_load) begin
        head_valid <= store_count != '0 || push;
      end
      if (from_store) begin
        store_read <= store_read == 4'(STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
      end
      if (to_store) begin
        store_write <= store_write == 4'(STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
      end
      store_count <= store_count + 4'(to_store) - 4'(from_store);
    end
  end

  // Oldest stored beat, as an AND-OR mux over the seven entries
  logic [1023:0] oldest_data;
  logic          oldest_last;
  logic [6:0]    oldest_bytes;

  always_comb begin
    oldest_data = '0;
    oldest_last = 1'b0;
    oldest_bytes = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (store_read == 4'(e)) begin
        oldest_data = oldest_data | store_data[e];
        oldest_last = oldest_last | store_last[e];
        oldest_bytes = oldest_bytes | store_bytes[e];
      end
    end
  end

  // The source of the head depends on flops alone; rotate's ready only loads it.
  logic stored;

  assign stored = store_count != '0;

  always_ff @(posedge clk) begin
    if (head_load && (stored || push)) begin
      head_data <= stored ? oldest_data : in_data;
      head_last <= stored ? oldest_last : in_last;
      head_bytes <= stored ? oldest_bytes : in_bytes;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (to_store && store_write == 4'(e)) begin
        store_data[e] <= in_data;
        store_last[e] <= in_last;
        store_bytes[e] <= in_bytes;
      end
    end
  end

  // The read reservation keeps the queue within its ten beats. The flops start from
  // any value, so the check waits for the first reset.
  always_ff @(posedge clk) begin : check_store
    static bit reset_seen = 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(to_store && !from_store && store_count == 4'(STORE_DEPTH)));
    end
  end

  assign beat_valid = head_valid;
  assign beat_data = head_data;
  assign beat_last = head_last;
  assign beat_bytes = head_bytes;

endmodule
