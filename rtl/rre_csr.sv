// Control and status registers behind the register-ring node.
module rre_csr #(
  parameter int RING_NODE = 0,
  parameter int SLICES    = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Register ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  // Configuration
  output logic [2:0]  cfg_retry_limit,
  output logic [15:0] cfg_timer_tick,

  // Counter events
  input  logic        evt_accepted,
  input  logic        evt_duplicate,
  input  logic        evt_stray,
  input  logic        evt_stale,
  input  logic        evt_error,
  input  logic        evt_refused,
  input  logic        evt_reissued,
  input  logic        evt_completed,

  // Status
  input  logic        sts_cleared,
  input  logic [9:0]  sts_pool_free
);

  localparam logic [31:0] IDENTIFICATION = 32'h5252_4501;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_TIMER_TICK = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [4:0] ADDRESS_COUNTERS = 5'b0_0010;   // 0x10 to 0x17

  // CROSSING BUNDLES
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  // RING NODE
  rre_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  // REQUEST SYNCHRONIZER
  logic request_seen;

  rre_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // ACCESS SEQUENCE
  // The held address, write flag and data are registered in the core domain in the
  // first cycle, the write takes effect in the second, and the read value is selected
  // and registered from the third on, so the response carries the value after the
  // access. The acknowledge rises with the read data.
  logic        access_start;
  logic        write_phase;
  logic        read_phase;
  logic        read_wait;
  logic [7:0]  core_address;
  logic        core_write;
  logic [15:0] core_wdata;

  assign access_start = request_seen && !access_ack && !write_phase && !read_phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      write_phase <= access_start;
      read_phase <= write_phase || (read_phase && read_wait);
      if (read_phase && !read_wait) begin
        access_ack <= 1'b1;
      end else if (!request_seen) begin
        access_ack <= 1'b0;
      end
    end
  end

  // The bundle is stable from before the request rises until the acknowledge is seen.
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      core_address <= access_address;
      core_write <= access_write;
      core_wdata <= access_wdata;
    end
  end

  // WRITABLE REGISTERS
  logic       counter_access;
  logic [7:0] counter_clear;
  logic       write_now;

  assign write_now = write_phase && core_write;
  assign counter_access = core_address[7:3] == ADDRESS_COUNTERS;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counter_clear[c] = write_now && counter_access && core_address[2:0] == 3'(c);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_retry_limit <= 3'd7;
      cfg_timer_tick <= 16'h0400;
    end else if (write_now) begin
      if (core_address == ADDRESS_CONTROL) begin
        cfg_retry_limit <= core_wdata[2:0];
      end
      if (core_address == ADDRESS_TIMER_TICK) begin
        cfg_timer_tick <= core_wdata[15:0];
      end
    end
  end

  // COUNTERS
  // Events are registered first since their sources lie across the block. Each
  // counter is two halves, and the upper half takes the carry one cycle later.
  // A read waits out a pending carry, so it never sees the halves apart.
  logic [7:0]  event_seen;
  logic [15:0] counter_low [8];
  logic [15:0] counter_high [8];
  logic [7:0]  counter_carry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {evt_completed, evt_reissued, evt_refused, evt_error, evt_stale, evt_stray, evt_duplicate, evt_accepted};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!core_rst_n || counter_clear[c]) begin
        counter_low[c] <= '0;
        counter_high[c] <= '0;
        counter_carry[c] <= 1'b0;
      end else begin
        counter_low[c] <= counter_low[c] + 16'(event_seen[c]);
        counter_carry[c] <= event_seen[c] && counter_low[c] == 16'hffff;
        counter_high[c] <= counter_high[c] + 16'(counter_carry[c]);
      end
    end
  end

  // READ DATA
  // The register is chosen in the write cycle and read in the next. Held while the
  // acknowledge is high, since the ring clock samples it.
  logic [2:0]  read_counter;
  logic        read_counters;
  logic        read_id;
  logic        read_control;
  logic        read_tick;
  logic        read_status;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  always_ff @(posedge core_clk) begin
    if (write_phase) begin
      read_counter <= core_address[2:0];
      read_counters <= counter_access;
      read_id <= core_address == ADDRESS_ID;
      read_control <= core_address == ADDRESS_CONTROL;
      read_tick <= core_address == ADDRESS_TIMER_TICK;
      read_status <= core_address == ADDRESS_STATUS;
    end
  end

  assign read_wait = read_counters && counter_carry[read_counter];
  assign counter_value = {counter_high[read_counter], counter_low[read_counter]};

  // At most one of the choices is set, so the value is an OR of gated words.
  assign read_value = ({32{read_counters}} & counter_value)
                    | ({32{read_id}} & IDENTIFICATION)
                    | ({32{read_control}} & {29'd0, cfg_retry_limit})
                    | ({32{read_tick}} & {16'd0, cfg_timer_tick})
                    | ({32{read_status}} & {6'd0, sts_pool_free, 12'd0, 3'(SLICES), sts_cleared});

  always_ff @(posedge core_clk) begin
    if (read_phase && !read_wait) begin
      access_rdata <= read_value;
    end
  end

endmodule
