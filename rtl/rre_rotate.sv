// Byte rotator, line merge and host-write output register.
module rre_rotate (
  input  logic          clk,
  input  logic          rst_n,

  // Beats from the payload path
  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [1023:0] beat_data,
  input  logic          beat_last,
  input  logic [6:0]    beat_bytes,     // 0 means 128

  // Decisions from place
  input  logic          dec_valid,
  output logic          dec_ready,
  input  logic          dec_accept,
  input  logic [56:0]   dec_line,
  input  logic [6:0]    dec_rotate,
  input  logic [31:0]   dec_lkey,
  input  logic [8:0]    dec_pool,
  input  logic          dec_completes,

  // Host write
  output logic          hw_tvalid,
  input  logic          hw_tready,
  output logic [1023:0] hw_tdata,
  output logic [127:0]  hw_tkeep,
  output logic          hw_tlast,
  output logic [96:0]   hw_tuser,

  // Packet done reports
  output logic          done_valid,
  output logic          done_accept,
  output logic [8:0]    done_pool,
  output logic          done_completes
);

  localparam int DONE_DEPTH = 4;
  localparam int OUT_BITS = 1024 + 128 + 1 + 1 + 57 + 32;   // data, keep, last, first, line, lkey

  // ROTATE STAGE STATE
  logic          extra_pending;     // spill line still to send
  logic [6:0]    extra_end;
  logic          line_first;
  logic [56:0]   line_next;

  // ROTATED REGISTER
  logic          rotated_valid;
  logic [1023:0] rotated_data;
  logic [6:0]    rotated_shift;
  logic [6:0]    rotated_end;       // 0 means the whole line
  logic          rotated_first;
  logic          rotated_final;
  logic [56:0]   rotated_line;
  logic [31:0]   rotated_lkey;

  // CARRY OF THE PREVIOUS BEAT
  logic [1023:0] carry_data;

  // OUTPUT AND SKID REGISTERS
  logic [OUT_BITS-1:0] out_word;        // complement of the line on the port
  logic                skid_valid;
  logic [OUT_BITS-1:0] skid_word;

  // DONE QUEUE
  logic          done_entry_accept [DONE_DEPTH];
  logic [8:0]    done_entry_pool [DONE_DEPTH];
  logic          done_entry_completes [DONE_DEPTH];
  logic [1:0]    done_read;
  logic [1:0]    done_write;
  logic [2:0]    done_count;
  logic [2:0]    lines_sent;        // last lines sent, not yet reported
  logic          last_sent;

  // HANDSHAKES
  logic          out_room;
  logic          rotate_free;
  logic          done_space;
  logic          take_beat;
  logic          emit_extra;
  logic          load_rotated;
  logic          push_out;
  logic          send;
  logic          done_push;
  logic          done_pop;

  assign out_room = !skid_valid;
  assign rotate_free = !rotated_valid || out_room;
  assign done_space = done_count != 3'(DONE_DEPTH);

  // LINE GEOMETRY
  // The packet ends at byte offset rotate + bytes from its last beat's line start.
  logic [7:0]    beat_length;
  logic [7:0]    end_sum;
  logic          spill;
  logic [6:0]    line_end;

  // The spill test reaches place through the decision handshake, so it is written as
  // carry look-ahead: the sum passes 128 when it carries out of seven bits and its low
  // bits are not all zero, and a full beat spills unless the rotation is zero.
  function automatic logic past_line(logic [6:0] rotate, logic [6:0] bytes);
    logic [6:0] both;
    logic [6:0] either;
    logic [6:0] odd_bit;
    logic [2:0] pair_carry;
    logic [2:0] pair_pass;
    logic       carry;
    logic       wraps_to_zero;
    both = rotate & bytes;
    either = rotate | bytes;
    odd_bit = rotate ^ bytes;
    for (int i = 0; i < 3; i++) begin
      pair_carry[i] = both[2 * i + 1] || (either[2 * i + 1] && both[2 * i]);
      pair_pass[i] = either[2 * i + 1] && either[2 * i];
    end
    carry = both[6] || (either[6] && pair_carry[2]) || (either[6] && pair_pass[2] && pair_carry[1])
            || (either[6] && pair_pass[2] && pair_pass[1] && pair_carry[0]);
    wraps_to_zero = !odd_bit[0] && (odd_bit[6:1] == either[5:0]);
    return bytes == 7'd0 ? rotate != 7'd0 : carry && !wraps_to_zero;
  endfunction

  assign beat_length = {beat_bytes == 7'd0, beat_bytes};
  assign end_sum = {1'b0, dec_rotate} + beat_length;
  assign spill = past_line(dec_rotate, beat_bytes);
  assign line_end = end_sum[6:0];

  // STAGE CONTROL
  assign take_beat = beat_valid && dec_valid && done_space && !extra_pending && (!dec_accept || rotate_free);
  assign emit_extra = extra_pending && rotate_free && done_space;
  assign beat_ready = take_beat;
  assign load_rotated = (take_beat && dec_accept) || emit_extra;
  assign dec_ready = emit_extra || (take_beat && beat_last && !(dec_accept && spill));

  // COARSE ROTATION
  // Byte b of the beat moves to byte b + rotate of the line, modulo 128. This stage
  // moves whole words of eight bytes, and the merge stage moves the last zero to
  // seven bytes, so that the decision reaches only four levels of multiplexers.
  logic [1023:0] coarse_stage [5];

  assign coarse_stage[0] = beat_data;

  for (genvar k = 0; k < 4; k++) begin : gen_coarse
    localparam int SHIFT = 64 << k;
    assign coarse_stage[k + 1] = dec_rotate[k + 3] ? {coarse_stage[k][1023 - SHIFT:0], coarse_stage[k][1023:1024 - SHIFT]} : coarse_stage[k];
  end

  // ROTATE STAGE
  logic          item_first;
  logic          item_final;
  logic [6:0]    item_end;
  logic [56:0]   item_line;

  assign item_first = line_first && !extra_pending;
  assign item_final = extra_pending || (beat_last && !spill);
  assign item_end = extra_pending ? extra_end : line_end;
  assign item_line = line_first ? dec_line : line_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
      line_first <= 1'b1;
    end else begin
      if (take_beat && dec_accept && beat_last && spill) begin
        extra_pending <= 1'b1;
      end else if (emit_extra) begin
        extra_pending <= 1'b0;
      end
      if (dec_valid && dec_ready) begin
        line_first <= 1'b1;
      end else if (load_rotated) begin
        line_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat && dec_accept && beat_last) begin
      extra_end <= line_end;
    end
    if (load_rotated) begin
      line_next <= item_line + 57'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else if (rotate_free) begin
      rotated_valid <= load_rotated;
    end
  end

  // The register loads whenever it is free, so its enable sees no decision logic. The
  // last flag of an empty line is cleared, because it reaches hw_tlast, which must be
  // known after reset.
  always_ff @(posedge clk) begin
    if (rotate_free) begin
      rotated_data <= coarse_stage[4];
      rotated_shift <= dec_rotate;
      rotated_end <= item_end;
      rotated_first <= item_first;
      rotated_final <= load_rotated && item_final;
      rotated_line <= item_line;
      rotated_lkey <= dec_lkey;
    end
  end

  // FINE ROTATION
  logic [1023:0] fine_stage [4];

  assign fine_stage[0] = rotated_data;

  for (genvar k = 0; k < 3; k++) begin : gen_fine
    localparam int SHIFT = 8 << k;
    assign fine_stage[k + 1] = rotated_shift[k] ? {fine_stage[k][1023 - SHIFT:0], fine_stage[k][1023:1024 - SHIFT]} : fine_stage[k];
  end

  // MERGE STAGE
  // Bytes below the shift come from the previous beat of the packet. The first
  // line starts at the shift and the final line ends before the end offset.
  logic [1023:0] merged_data;
  logic [127:0]  merged_keep;

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      merged_data[8 * b +: 8] = 7'(b) >= rotated_shift ? fine_stage[3][8 * b +: 8] : carry_data[8 * b +: 8];
      merged_keep[b] = (!rotated_first || 7'(b) >= rotated_shift) && (!rotated_final || rotated_end == 7'd0 || 7'(b) < rotated_end);
    end
  end

  assign push_out = rotated_valid && out_room;

  always_ff @(posedge clk) begin
    if (push_out) begin
      carry_data <= fine_stage[3];
    end
  end

  // OUTPUT REGISTER
  // The ports leave the output register. A line that finds it held waits in the skid
  // register, which loads whenever it is empty, so port ready reaches only the output
  // register's load and the valid flops. Each group of 64 bits has its own copies of
  // the two valid flops, which must stay apart in synthesis. The output register holds
  // the complement of the line, so that the inverting output of the kit's flops drives
  // the port without a gate.
  localparam int GROUP_W = 64;
  localparam int GROUPS = (OUT_BITS + GROUP_W - 1) / GROUP_W;

  logic [OUT_BITS-1:0] merged_word;
  logic                out_free;
  logic [GROUPS-1:0]   group_out_valid;
  logic [GROUPS-1:0]   group_skid_valid;

  assign merged_word = {rotated_first, rotated_lkey, rotated_line, rotated_final, merged_keep, merged_data};
  assign send = hw_tvalid && hw_tready;
  assign out_free = !hw_tvalid || hw_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      group_out_valid <= '0;
      group_skid_valid <= '0;
    end else begin
      if (out_free) begin
        hw_tvalid <= skid_valid || push_out;
        group_out_valid <= {GROUPS{skid_valid || push_out}};
      end
      skid_valid <= skid_valid ? !out_free : push_out && !out_free;
      group_skid_valid <= {GROUPS{skid_valid ? !out_free : push_out && !out_free}};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW = g * GROUP_W;
    localparam int BITS = OUT_BITS - LOW < GROUP_W ? OUT_BITS - LOW : GROUP_W;

    always_ff @(posedge clk) begin
      if (!group_out_valid[g] || hw_tready) begin
        out_word[LOW +: BITS] <= ~(group_skid_valid[g] ? skid_word[LOW +: BITS] : merged_word[LOW +: BITS]);
      end
      if (!group_skid_valid[g]) begin
        skid_word[LOW +: BITS] <= merged_word[LOW +: BITS];
      end
    end
  end

  assign {hw_tuser[96:7], hw_tlast, hw_tkeep, hw_tdata} = ~out_word;
  assign hw_tuser[6:0] = 7'd0;

  // DONE QUEUE
  // Reports leave in packet order, so a dropped packet waits for the sent lines ahead of it.
  assign done_push = dec_valid && dec_ready;
  assign done_pop = done_count != 3'd0 && (!done_entry_accept[done_read] || lines_sent != 3'd0 || last_sent);

  // The free entry at the write pointer takes the decision in every cycle.
  always_ff @(posedge clk) begin
    if (done_space) begin
      done_entry_accept[done_write] <= dec_accept;
      done_entry_pool[done_write] <= dec_pool;
      done_entry_completes[done_write] <= dec_completes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_read <= 2'd0;
      done_write <= 2'd0;
      done_count <= 3'd0;
      lines_sent <= 3'd0;
      last_sent <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_read <= done_read + 2'(done_pop);
      done_write <= done_write + 2'(done_push);
      done_count <= done_count + 3'(done_push) - 3'(done_pop);
      lines_sent <= lines_sent + 3'(last_sent) - 3'(done_pop && done_entry_accept[done_read]);
      last_sent <= send && hw_tlast;
      done_valid <= done_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      done_accept <= done_entry_accept[done_read];
      done_pool <= done_entry_pool[done_read];
      done_completes <= done_entry_completes[done_read];
    end
  end

endmodule
