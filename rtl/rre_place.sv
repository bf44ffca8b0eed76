// Host line and rotation of each packet, and the queue of decisions toward rotate.
module rre_place
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Decision from the pool
  input  logic                 decide,
  input  logic                 decide_accept,
  input  logic                 decide_completes,
  input  logic [POOL_W-1:0]    decide_pool,
  input  logic [12:0]          decide_lines,
  input  logic [63:0]          decide_host,
  input  logic [31:0]          decide_lkey,

  // Decisions toward rotate, one a packet
  output logic                 dec_valid,
  input  logic                 dec_ready,
  output logic                 dec_accept,
  output logic [56:0]          dec_line,
  output logic [6:0]           dec_rotate,
  output logic [31:0]          dec_lkey,
  output logic [POOL_W-1:0]    dec_pool,
  output logic                 dec_completes
);

  // At most 16 packets are between the port and their done report, so the queue
  // behind the head register never fills.
  localparam int DEPTH = 16;
  localparam int DEC_W = 1 + 57 + 7 + 32 + POOL_W + 1;

  // PLACEMENT
  // Packet k of a read starts k PMTUs past the host address, a whole number of lines.
  // The offset is below 2^13 lines, so the sum takes the upper address bits or their
  // increment, worked out beside the low sum rather than after its carry.
  logic [56:0]       line;
  logic [13:0]       line_low;
  logic [43:0]       line_above;
  logic [DEC_W-1:0]  decision;

  assign line_low = 14'(decide_host[19:7]) + 14'(decide_lines);
  assign line_above = decide_host[63:20] + 1'b1;
  assign line = {line_low[13] ? line_above : decide_host[63:20], line_low[12:0]};
  assign decision = {decide_accept, line, decide_host[6:0], decide_lkey, decide_pool, decide_completes};

  // QUEUE
  logic [DEC_W-1:0]  store [DEPTH];
  logic [3:0]        store_read;
  logic [3:0]        store_write;
  logic [4:0]        store_count;
  logic              head_take;
  logic              head_load;
  logic              store_push;
  logic              store_pop;

  assign head_take = dec_valid && dec_ready;
  assign head_load = !dec_valid || head_take;
  assign store_pop = head_load && store_count != '0;
  assign store_push = decide && !(head_load && store_count == '0);

  // The slot at the write pointer is always free, so it takes every decision; the
  // pointer moves only for a decision that stays in the queue.
  always_ff @(posedge clk) begin
    if (decide) begin
      store[store_write] <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      store_write <= store_write + 4'(store_push);
      store_read <= store_read + 4'(store_pop);
      if (store_push && !store_pop) begin
        store_count <= store_count + 1'b1;
      end else if (store_pop && !store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (head_load) begin
      dec_valid <= store_count != '0 || decide;
    end
  end

  // The source of the head depends on flops alone; rotate's ready only loads it.
  logic stored;

  assign stored = store_count != '0;

  always_ff @(posedge clk) begin
    if (head_load && (stored || decide)) begin
      {dec_accept, dec_line, dec_rotate, dec_lkey, dec_pool, dec_completes} <= stored ? store[store_read] : decision;
    end
  end

  // The credit limit of ingress keeps the queue from overflowing. The flops start from
  // any value, so the check waits for the first reset.
  always_ff @(posedge clk) begin : check_overflow
    static bit reset_seen = 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(store_push && !store_pop && store_count == 5'(DEPTH)));
    end
  end

endmodule
