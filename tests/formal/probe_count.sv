// Proof top for A94: the engine with every probe's descriptor traced back to its registration.
module probe_count_proof
  import rre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rsp_tvalid,
  input  logic [1023:0] rsp_tdata,
  input  logic [127:0]  rsp_tkeep,
  input  logic          rsp_tlast,
  input  logic [34:0]   rsp_tuser,
  input  logic          req_valid,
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
  input  logic          hw_tready,
  input  logic          ack_ready,
  input  logic          retry_ready,
  input  logic          cq_ready,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_out_ready
);

  // ENGINE
  // The reset synchronizers, the register node and the units behind the decision are
  // cut, so the core reset, the configuration, the done reports and the payload ready
  // are free in every cycle.
  rre dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .ring_clk        (clk),
    .ring_rst_n      (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .rsp_tvalid      (rsp_tvalid),
    .rsp_tready      (),
    .rsp_tdata       (rsp_tdata),
    .rsp_tkeep       (rsp_tkeep),
    .rsp_tlast       (rsp_tlast),
    .rsp_tuser       (rsp_tuser),
    .req_valid       (req_valid),
    .req_ready       (),
    .req_op          (req_op),
    .req_qpi         (req_qpi),
    .req_psn         (req_psn),
    .req_npkts       (req_npkts),
    .req_pmtu        (req_pmtu),
    .req_host_addr   (req_host_addr),
    .req_remote_addr (req_remote_addr),
    .req_lkey        (req_lkey),
    .req_rkey        (req_rkey),
    .req_length      (req_length),
    .req_last        (req_last),
    .hw_tvalid       (),
    .hw_tready       (hw_tready),
    .hw_tdata        (),
    .hw_tkeep        (),
    .hw_tlast        (),
    .hw_tuser        (),
    .ack_valid       (),
    .ack_ready       (ack_ready),
    .ack_qpi         (),
    .ack_psn         (),
    .retry_valid     (),
    .retry_ready     (retry_ready),
    .retry_qpi       (),
    .retry_psn       (),
    .retry_npkts     (),
    .retry_remote_addr (),
    .retry_rkey      (),
    .retry_length    (),
    .cq_valid        (),
    .cq_ready        (cq_ready),
    .cq_qpi          (),
    .cq_psn          (),
    .cq_length       (),
    .cq_status       (),
    .cq_last         (),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   ()
  );

  // WATCHED POOL ENTRY AND ROW
  // Every statement below is made for one pool index and one context row that the
  // prover picks freely, so together they hold for all 512 entries and all 64 rows. A
  // pool index is followed with the row whose ring it came from.
  logic [8:0]       watch;
  logic [ROW_W-1:0] watch_row;

  watch_index #(.WIDTH(POOL_W)) u_watch (.index(watch));
  watch_index #(.WIDTH(ROW_W)) u_watch_row (.index(watch_row));

  function automatic logic count_ok(logic [255:0] word);
    return word[DESC_NPKTS +: NPKTS_W] >= 7'd1 && word[DESC_NPKTS +: NPKTS_W] <= 7'd64;
  endfunction

  // Slot e of a ring with this head and count
  function automatic logic in_ring(logic [3:0] head, logic [4:0] count, int e);
    logic [3:0] from_head;
    from_head = 4'(e) - head;
    return count[4] || from_head < count[3:0];
  endfunction

  // Slot e of the walk's remaining window, its position one hot
  function automatic logic in_window(logic [ENTRIES-1:0] place, logic [4:0] left, int e);
    logic covered;
    covered = left[4];
    for (int k = 0; k < ENTRIES; k++) begin
      logic [3:0] from_place;
      from_place = 4'(e) - 4'(k);
      covered = covered || (place[k] && from_place < left[3:0]);
    end
    return covered;
  endfunction

  wire [255:0] watch_word = watch[8] ? dut.u_pool.gen_desc[1].u_desc.gen_256x256.u_macro.memory[watch[7:0]]
                                     : dut.u_pool.gen_desc[0].u_desc.gen_256x256.u_macro.memory[watch[7:0]];
  wire         watch_ok = count_ok(watch_word);

  // ENVIRONMENT
  // A READ offered on req_ has 1 to 64 packets (interface, "Read registration").
  always_comb begin
    if (req_valid && !req_op) begin
      interface_range: assume (req_npkts >= 7'd1 && req_npkts <= 7'd64);
    end
  end

  // UNIT STATE
  logic [3:0]          eng_state;
  logic                walk_states;      // copy taken, the walk judges and issues
  logic                watched_walk;     // the walk serves the watched row
  logic [ROW_BITS-1:0] row_word;         // the watched row in the row memories

  assign eng_state = dut.u_retire.eng_state;
  assign walk_states = eng_state == 4'd5;

  assign watched_walk = dut.u_retire.eng_qpi[ROW_W-1:0] == watch_row;
  assign row_word = {dut.gen_slice[0].u_slice.gen_row[2].u_row.gen_64x256.u_macro.memory[watch_row],
                     dut.gen_slice[0].u_slice.gen_row[1].u_row.gen_64x256.u_macro.memory[watch_row],
                     dut.gen_slice[0].u_slice.gen_row[0].u_row.gen_64x256.u_macro.memory[watch_row]};

  // A94 AS THE POOL PROOF ASSUMES IT
  logic       probe_read = 1'b0;   // a probe read the descriptor memory a cycle ago
  logic [8:0] probe_pool;
  logic [7:0] probe_qpi;

  always_ff @(posedge clk) begin
    probe_read <= dut.u_pool.rst_n && dut.u_pool.odd && dut.u_pool.late_valid && dut.u_pool.late_kind == KIND_PROBE;
    probe_pool <= dut.u_pool.late_pool | dut.u_pool.res_pool[0];
    probe_qpi <= dut.u_pool.late_qpi;
  end

  wire [255:0] probe_word = probe_pool[8] ? dut.u_pool.desc_bank_rdata[1] : dut.u_pool.desc_bank_rdata[0];

  always_comb begin
    if (probe_read && probe_pool == watch && probe_qpi[ROW_W-1:0] == watch_row) begin
      final_1: assert (count_ok(probe_word));
    end
  end

  // PHASES AND RESETS
  always_comb begin
    phase_1: assert (dut.ingress_rst_n == dut.pool_rst_n && dut.slice_rst_n[0] == dut.pool_rst_n && dut.retire_rst_n == dut.pool_rst_n);
    phase_2: assert (dut.u_ingress.odd == dut.u_pool.odd && dut.gen_slice[0].u_slice.odd == dut.u_pool.odd);
    phase_3: assert (dut.u_retire.odd == dut.u_pool.odd && dut.u_retire.odd_engine == dut.u_pool.odd
                     && dut.u_retire.odd_strobe == dut.u_pool.odd);
  end

  // SEQUENCER AND ROW STROBES
  // The row of a sequence is held from its read slot to its write slot, and the strobes
  // toward the slice follow the sequence's step.
  always_comb begin
    if (dut.u_retire.seq_busy) begin
      sequence_1: assert (dut.u_retire.ctl_row == dut.u_retire.work_qpi[ROW_W-1:0]);
      sequence_2: assert (!dut.u_retire.ctl_walk);
      if (dut.u_retire.seq_step != 2'd0) begin
        sequence_3: assert (dut.gen_slice[0].u_slice.held_row == dut.u_retire.ctl_row);
      end
    end
    if (dut.u_retire.ctl_write) begin
      sequence_4: assert (dut.u_retire.seq_busy && dut.u_retire.seq_step == 2'd2);
    end
    if (dut.u_retire.ctl_read || dut.u_retire.ctl_flush) begin
      sequence_5: assert (dut.u_retire.seq_busy && dut.u_retire.seq_step == 2'd0);
      sequence_6: assert (dut.u_retire.ctl_read == (dut.u_retire.work_kind == 1'b0));
      sequence_7: assert (dut.u_retire.ctl_flush == (dut.u_retire.work_kind == 1'b1));
    end
    if (dut.u_retire.seq_busy && dut.u_retire.seq_step == 2'd0) begin
      sequence_10: assert (dut.u_retire.ctl_read || dut.u_retire.ctl_flush);
    end
    if (dut.u_retire.seq_busy && dut.u_retire.seq_step == 2'd2) begin
      sequence_11: assert (dut.u_retire.ctl_write);
    end
    if (dut.u_retire.ctl_walk) begin
      sequence_12: assert (eng_state == 4'd2);
    end
    if (dut.u_retire.ctl_valid != '0 || dut.u_retire.ctl_read || dut.u_retire.ctl_flush
        || dut.u_retire.ctl_walk || dut.u_retire.ctl_write) begin
      sequence_13: assert (dut.u_retire.odd_strobe);
    end
    if (dut.gen_slice[0].u_slice.reg_pending) begin
      sequence_14: assert (!dut.gen_slice[0].u_slice.odd);
      sequence_15: assert ((dut.u_retire.seq_busy && dut.u_retire.seq_step == 2'd1 && dut.u_retire.work_qpi[7:6] == 2'd0)
              || (eng_state == 4'd3 && dut.u_retire.eng_slices[0]));
    end
    if (dut.gen_slice[0].u_slice.reg_pending && dut.u_retire.seq_busy) begin
      sequence_16: assert (dut.u_retire.seq_step == 2'd1);
    end
    if (dut.u_retire.seq_busy && dut.u_retire.seq_step != 2'd1) begin
      sequence_17: assert (dut.u_retire.ctl_valid[0] == (dut.u_retire.work_qpi[7:6] == 2'd0));
    end
    if (dut.u_retire.req_ready || dut.u_retire.in_valid || (dut.u_retire.seq_busy && dut.u_retire.work_kind == 2'd0)) begin
      sequence_18: assert (!dut.gen_slice[0].u_slice.clearing);
    end
  end

  // Between its read and its write, the ring of the sequence's row only loses reads at
  // its head, so it stays inside the copy and keeps its tail, where an append goes.
  logic [3:0] seq_ring_head;
  logic [4:0] seq_ring_count;
  logic [3:0] seq_ring_tail;
  logic [3:0] copy_tail;
  logic       seq_copy;

  assign seq_ring_head = dut.gen_slice[0].u_slice.ring_head[dut.u_retire.ctl_row];
  assign seq_ring_count = dut.gen_slice[0].u_slice.ring_count[dut.u_retire.ctl_row];
  assign seq_ring_tail = seq_ring_head + seq_ring_count[3:0];
  assign copy_tail = dut.gen_slice[0].u_slice.reg_head + dut.gen_slice[0].u_slice.reg_count[3:0];
  assign seq_copy = dut.u_retire.seq_busy && dut.u_retire.seq_step != 2'd0 && dut.u_retire.work_qpi[7:6] == 2'd0;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_sequence
    always_comb begin
      if (seq_copy && in_ring(seq_ring_head, seq_ring_count, e)) begin
        sequence_19: assert (in_ring(dut.gen_slice[0].u_slice.reg_head, dut.gen_slice[0].u_slice.reg_count, e));
      end
      if (seq_copy && dut.u_retire.work_kind == 2'd0 && dut.u_retire.seq_step == 2'd2
          && dut.gen_slice[0].u_slice.reg_tail[e]) begin
        sequence_20: assert (dut.gen_slice[0].u_slice.reg_word[e][ENTRY_POOL +: POOL_W] == dut.u_retire.work_pool);
      end
    end
  end

  always_comb begin
    if (seq_copy) begin
      sequence_21: assert (dut.gen_slice[0].u_slice.reg_pending == (dut.u_retire.seq_step == 2'd1));
      sequence_22: assert (dut.gen_slice[0].u_slice.reg_pending || copy_whole);
      sequence_26: assert (copy_row == dut.u_retire.ctl_row);
      sequence_23: assert (dut.gen_slice[0].u_slice.reg_append == (dut.u_retire.work_kind == 1'b0));
      if (dut.u_retire.work_kind == 1'b0) begin
        sequence_24: assert (seq_ring_tail == copy_tail);
        sequence_25: assert (dut.gen_slice[0].u_slice.reg_tail == ENTRIES'(1) << copy_tail);
      end
    end
  end

  // DESCRIPTOR WRITES
  // Every word written has a count of 1 to 64, so once the watched entry holds such a
  // word it keeps one.
  always_comb begin
    if (dut.u_retire.in_valid && !dut.u_retire.in_op) begin
      store_1: assert (dut.u_retire.in_npkts >= 7'd1 && dut.u_retire.in_npkts <= 7'd64);
    end
    if (dut.u_retire.in_valid) begin
      store_2: assert (!dut.u_retire.req_ready);
    end
    if (dut.u_retire.seq_busy) begin
      store_3: assert (dut.u_retire.seq_step <= 2'd2);
      store_4: assert (dut.u_retire.odd_engine == (dut.u_retire.seq_step != 2'd1));
    end
    if (dut.u_retire.seq_busy && dut.u_retire.work_kind == 2'd0 && dut.u_retire.seq_step != 2'd2) begin
      store_5: assert (!dut.u_retire.in_op && dut.u_retire.in_npkts >= 7'd1 && dut.u_retire.in_npkts <= 7'd64);
      if (dut.u_retire.seq_step == 2'd0) begin
        store_6: assert (!dut.u_retire.req_ready);
      end else begin
        store_7: assert (dut.u_retire.desc_write);
      end
    end
    // The write strobes load in odd cycles and hold through the odd cycle after the
    // write slot, when the pool index already names the next read slot's entry.
    if (dut.u_retire.desc_write && !dut.u_retire.odd_engine) begin
      store_8: assert (dut.u_retire.desc_valid && dut.u_retire.seq_busy && dut.u_retire.work_kind == 2'd0
              && dut.u_retire.seq_step != 2'd0 && dut.u_retire.desc_pool == dut.u_retire.work_pool);
      store_9: assert (count_ok(dut.u_retire.desc_wdata));
    end
    if (dut.u_retire.seq_busy && dut.u_retire.work_kind == 2'd0 && dut.u_retire.seq_step == 2'd2
        && dut.u_retire.work_pool == watch) begin
      store_10: assert (watch_ok);
    end
  end

  // RINGS
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_ring
    always_comb begin
      if (in_ring(dut.gen_slice[0].u_slice.ring_head[watch_row], dut.gen_slice[0].u_slice.ring_count[watch_row], e)
          && row_word[ENTRY_W * e + ENTRY_POOL +: POOL_W] == watch) begin
        ring_1: assert (watch_ok);
      end
    end
  end

  // SLICE COPY OF A ROW
  // The slots of the ring when the row was read, in the read word until it is taken
  // and in the copy after. A reset in the read slot drops the take but not the new
  // pointers, so the copy counts only once a read was taken whole.
  logic             copy_whole;
  logic [ROW_W-1:0] copy_row;

  always_ff @(posedge clk) begin
    if (dut.gen_slice[0].u_slice.row_read_now) begin
      copy_whole <= 1'b0;
      copy_row <= dut.gen_slice[0].u_slice.ctl_row;
    end else if (dut.gen_slice[0].u_slice.reg_pending) begin
      copy_whole <= 1'b1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_copy
    always_comb begin
      if (copy_row == watch_row && in_ring(dut.gen_slice[0].u_slice.reg_head, dut.gen_slice[0].u_slice.reg_count, e)) begin
        if (dut.gen_slice[0].u_slice.reg_pending) begin
          if (dut.gen_slice[0].u_slice.row_rdata[ENTRY_W * e + ENTRY_POOL +: POOL_W] == watch) begin
            copy_1: assert (watch_ok);
          end
        end else if (copy_whole && dut.gen_slice[0].u_slice.reg_word[e][ENTRY_POOL +: POOL_W] == watch) begin
          copy_2: assert (watch_ok);
        end
      end
    end
  end

  // WALK
  // A service's row lands in the slice's walk copy in the cycle after its read, an odd
  // read through the sequencer's strobes or an even one that the slice takes on the
  // engine's request. From the copy on, nothing loads the walk copy until the next
  // service, and the slots still to be judged lie in it. The select and look stages
  // hold entries of that window.
  logic [ROW_W-1:0] walk_copy_row;
  logic             walk_load;

  assign walk_load = dut.gen_slice[0].u_slice.walk_load;

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_copy_row <= dut.gen_slice[0].u_slice.walk_load_row;
    end
  end

  always_comb begin
    walk_1: assert (eng_state <= 4'd5);
    if (eng_state == 4'd2) begin
      walk_2: assert (dut.u_retire.odd_engine);
    end
    if (eng_state == 4'd3) begin
      walk_3: assert (!dut.u_retire.odd_engine && !dut.u_retire.eng_even);
    end
    if (eng_state != 4'd0) begin
      walk_4: assert (dut.u_retire.eng_slices[0] == (dut.u_retire.eng_qpi[7:6] == 2'd0));
    end
    if (eng_state == 4'd2 && !dut.u_retire.eng_even) begin
      walk_5: assert (dut.u_retire.ctl_walk && dut.u_retire.ctl_valid[0] == dut.u_retire.eng_slices[0]);
      walk_20: assert (dut.u_retire.ctl_row == dut.u_retire.eng_qpi[ROW_W-1:0]);
    end
    if (eng_state == 4'd2 && dut.u_retire.eng_even) begin
      walk_21: assert (dut.gen_slice[0].u_slice.walk_pending == dut.u_retire.eng_slices[0]);
      walk_22: assert (!dut.u_retire.ctl_walk);
    end
    if ((eng_state == 4'd2 && !dut.u_retire.eng_even) || eng_state == 4'd3) begin
      walk_6: assert (!dut.u_retire.seq_busy);
    end
    if (eng_state == 4'd3) begin
      walk_24: assert (dut.gen_slice[0].u_slice.held_row == dut.u_retire.eng_qpi[ROW_W-1:0]);
    end
    if (eng_state == 4'd3 && dut.u_retire.eng_slices[0]) begin
      walk_7: assert (dut.gen_slice[0].u_slice.reg_pending);
      walk_8: assert (!dut.gen_slice[0].u_slice.reg_append && !dut.gen_slice[0].u_slice.reg_flush && dut.gen_slice[0].u_slice.reg_walk);
    end
    if (dut.gen_slice[0].u_slice.reg_pending && dut.gen_slice[0].u_slice.reg_walk) begin
      walk_9: assert (eng_state == 4'd3 && dut.u_retire.eng_slices[0]);
    end
    if (dut.u_retire.walk_req) begin
      walk_10: assert (eng_state == 4'd1 && dut.u_retire.frees_done);
    end
    if (dut.gen_slice[0].u_slice.walk_pending) begin
      walk_11: assert ((eng_state == 4'd2 && dut.u_retire.eng_even && dut.u_retire.eng_slices[0]) || eng_state <= 4'd1);
      walk_23: assert (dut.gen_slice[0].u_slice.odd);
    end
    if (eng_state == 4'd4 || eng_state == 4'd5) begin
      walk_14: assert (!walk_load);
      if (dut.u_retire.eng_slices[0]) begin
        walk_19: assert (walk_copy_row == dut.u_retire.eng_qpi[ROW_W-1:0]);
      end
    end
    if (walk_states) begin
      walk_12: assert (dut.u_retire.walk_place != '0 && (dut.u_retire.walk_place & (dut.u_retire.walk_place - 1'b1)) == '0);
      if (!dut.u_retire.eng_slices[0]) begin
        walk_13: assert (dut.u_retire.walk_left == '0);
        walk_15: assert (!(dut.u_retire.sel_valid && dut.u_retire.sel_live) && !(dut.u_retire.look_valid && dut.u_retire.look_live));
      end
    end
    if (walk_states && watched_walk && dut.u_retire.sel_valid && dut.u_retire.sel_live && dut.u_retire.sel_pool == watch) begin
      walk_16: assert (watch_ok);
    end
    if (walk_states && watched_walk && dut.u_retire.look_valid && dut.u_retire.look_live && dut.u_retire.look_pool == watch) begin
      walk_17: assert (watch_ok);
    end
  end

  // The walk copy as it lands holds, in the ring's slots, the row as the memory has it,
  // and the slots still to be judged keep it.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_window
    always_comb begin
      if (walk_load && dut.gen_slice[0].u_slice.walk_load_row == watch_row
          && in_ring(dut.gen_slice[0].u_slice.ring_head[watch_row], dut.gen_slice[0].u_slice.ring_count[watch_row], e)
          && dut.gen_slice[0].u_slice.row_rdata[ENTRY_W * e + ENTRY_POOL +: POOL_W] == watch) begin
        load_1: assert (watch_ok);
      end
      if (eng_state == 4'd4 && watched_walk && dut.u_retire.eng_slices[0]
          && in_ring(dut.gen_slice[0].u_slice.walk_head, dut.gen_slice[0].u_slice.walk_count, e)
          && dut.gen_slice[0].u_slice.walk_word[e][POOL_W-1:0] == watch) begin
        window_1: assert (watch_ok);
      end
      if (walk_states && watched_walk && dut.u_retire.eng_slices[0]
          && in_window(dut.u_retire.walk_place, dut.u_retire.walk_left, e)
          && dut.gen_slice[0].u_slice.walk_word[e][POOL_W-1:0] == watch) begin
        window_2: assert (watch_ok);
      end
    end
  end

  // PROBE PATH
  // A probe takes a pair without a header, so no slice adds a pool index to it.
  always_comb begin
    if (dut.u_ingress.disp_any && dut.u_ingress.disp_kind == KIND_PROBE) begin
      probe_1: assert (dut.u_ingress.disp_valid == '0);
    end
    if (dut.u_ingress.odd && dut.u_ingress.disp_any && dut.u_ingress.disp_kind == KIND_PROBE) begin
      probe_2: assert (!dut.gen_slice[0].u_slice.p1_valid);
    end
    if (!dut.gen_slice[0].u_slice.p1_valid) begin
      probe_3: assert (dut.gen_slice[0].u_slice.p1_entries == '0);
    end
    if (dut.u_ingress.late_valid && dut.u_ingress.late_kind == KIND_PROBE) begin
      if (dut.u_ingress.odd) begin
        probe_4: assert (dut.gen_slice[0].u_slice.res_pool == '0);
      end else begin
        probe_5: assert (!dut.gen_slice[0].u_slice.p1_valid);
      end
    end
    if (dut.u_retire.probe_valid && dut.u_retire.probe_pool == watch && dut.u_retire.probe_qpi[ROW_W-1:0] == watch_row) begin
      probe_6: assert (watch_ok);
    end
    if (dut.u_ingress.disp_any && dut.u_ingress.disp_kind == KIND_PROBE && dut.u_ingress.disp_pool == watch
        && dut.u_ingress.disp_qpi[ROW_W-1:0] == watch_row) begin
      probe_7: assert (watch_ok);
    end
    if (dut.u_ingress.late_valid && dut.u_ingress.late_kind == KIND_PROBE && dut.u_ingress.late_pool == watch
        && dut.u_ingress.late_qpi[ROW_W-1:0] == watch_row) begin
      probe_8: assert (watch_ok);
    end
  end

endmodule
