// Register-ring node and the ring side of the register handshake.
module rre_ring_node #(
  parameter int RING_NODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  // Handshake to the core, held while the request is high
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,     // no register holds more
  input  logic        access_ack,       // from the core clock
  input  logic [31:0] access_rdata      // held while the acknowledge is high
);

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT_ACK,
    RESPOND
  } node_state_t;

  node_state_t state;
  node_state_t state_next;
  logic [2:0]  frame_byte;
  logic        frame_ours;
  logic        ack_seen;
  logic [31:0] response_data;

  // ACKNOWLEDGE SYNCHRONIZER
  rre_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  // OUTPUT PAIR
  // Two bytes of room let the input ready come from a flop at full rate.
  logic [7:0] out_byte [2];
  logic [1:0] out_count;
  logic       out_read;
  logic       out_write;
  logic       in_take;
  logic       pass_push;
  logic       respond_push;
  logic       out_push;
  logic       out_pop;
  logic [7:0] push_byte;
  logic [7:0] response_byte;
  logic       header_ours;

  // A request addressed to this node, if the byte opens a frame
  assign header_ours = !ring_in_data[7] && ring_in_data[5:0] == 6'(RING_NODE);

  assign in_take = ring_in_valid && ring_in_ready;
  assign pass_push = in_take && !(frame_byte == 3'd0 ? header_ours : frame_ours);
  assign respond_push = state == RESPOND && out_count != 2'd2;
  assign out_push = pass_push || respond_push;
  assign out_pop = ring_out_valid && ring_out_ready;
  assign push_byte = respond_push ? response_byte : ring_in_data;

  always_comb begin
    case (frame_byte)
      3'd0:    response_byte = {1'b1, access_write, 6'(RING_NODE)};
      3'd1:    response_byte = access_address;
      3'd2:    response_byte = response_data[7:0];
      3'd3:    response_byte = response_data[15:8];
      3'd4:    response_byte = response_data[23:16];
      default: response_byte = response_data[31:24];
    endcase
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_byte[out_write] <= push_byte;
    end
  end

  assign ring_out_data = out_byte[out_read];

  // FRAME STATE
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE: begin
        if (in_take && frame_byte == 3'd5 && frame_ours) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (!ack_seen) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (ack_seen) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (respond_push && frame_byte == 3'd5) begin
          state_next = RECEIVE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      frame_byte <= 3'd0;
      frame_ours <= 1'b0;
      access_request <= 1'b0;
      out_count <= 2'd0;
      out_read <= 1'b0;
      out_write <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (in_take || respond_push) begin
        frame_byte <= frame_byte == 3'd5 ? 3'd0 : frame_byte + 3'd1;
      end
      if (in_take && frame_byte == 3'd0) begin
        frame_ours <= header_ours;
      end
      if (state == ISSUE && !ack_seen) begin
        access_request <= 1'b1;
      end else if (state == WAIT_ACK && ack_seen) begin
        access_request <= 1'b0;
      end
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      out_read <= out_read ^ out_pop;
      out_write <= out_write ^ out_push;
      ring_out_valid <= out_push || out_count > 2'(out_pop);
      ring_in_ready <= state_next == RECEIVE && out_count + 2'(out_push) - 2'(out_pop) != 2'd2;
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (in_take && frame_ours) begin
      case (frame_byte)
        3'd1:    access_address <= ring_in_data;
        3'd2:    access_wdata[7:0] <= ring_in_data;
        3'd3:    access_wdata[15:8] <= ring_in_data;
        default: ;
      endcase
    end
    if (in_take && frame_byte == 3'd0 && header_ours) begin
      access_write <= ring_in_data[6];
    end
    if (state == WAIT_ACK && ack_seen) begin
      response_data <= access_rdata;
    end
  end

endmodule
