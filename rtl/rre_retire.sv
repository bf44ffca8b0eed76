// Registration and row sequencer, in-order retirement from the read rings, flushes, timers and reissue checks.
module rre_retire
  import rre_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cleared,

  // Read registration
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic                          req_op,
  input  logic [QPI_W-1:0]              req_qpi,
  input  logic [PSN_W-1:0]              req_psn,
  input  logic [NPKTS_W-1:0]            req_npkts,
  input  logic [2:0]                    req_pmtu,
  input  logic [63:0]                   req_host_addr,
  input  logic [63:0]                   req_remote_addr,
  input  logic [31:0]                   req_lkey,
  input  logic [31:0]                   req_rkey,
  input  logic [31:0]                   req_length,
  input  logic                          req_last,

  // Context and row control toward the slices, odd slot
  output logic [SLICES-1:0]             ctl_valid,
  output logic                          ctl_read,
  output logic                          ctl_flush,
  output logic                          ctl_open,
  output logic                          ctl_walk,
  output logic                          ctl_write,
  output logic [ROW_W-1:0]              ctl_row,
  output logic [CTX_W-1:0]              ctl_context,
  output logic [1:0]                    ctl_mark,
  output logic [ENTRY_USED_W-1:0]       ctl_entry,
  output logic [ROW_W-1:0]              query_row,
  input  logic [SLICES-1:0]             query_full,
  input  logic [SLICES-1:0]             reg_open,
  input  logic [SLICES-1:0][4:0]        seq_count,
  output logic [SLICES-1:0]             walk_valid,
  output logic [ROW_W-1:0]              walk_row,
  input  logic [SLICES-1:0][2:0]        reg_pmtu,
  input  logic [SLICES-1:0][3:0]        walk_head,
  input  logic [SLICES-1:0][4:0]        walk_count,
  input  logic [SLICES-1:0][ENTRIES-1:0][WALK_W-1:0] walk_entries,
  input  logic [SLICES-1:0][63:0]       busy_rows,
  output logic [SLICES-1:0]             head_free,
  output logic [ROW_W-1:0]              head_free_row,

  // Pool
  input  logic                          alloc_ready,
  input  logic [POOL_W-1:0]             alloc_pool,
  output logic                          alloc,
  output logic                          pool_free_valid,
  output logic [POOL_W-1:0]             pool_free_index,
  output logic                          desc_valid,
  output logic                          desc_late,
  output logic                          desc_write,
  output logic [POOL_W-1:0]             desc_pool,
  output logic [DESC_W-1:0]             desc_wdata,
  input  logic [DESC_W-1:0]             desc_rdata,
  input  logic                          decide,
  input  logic                          decide_completes,
  input  logic [QPI_W-1:0]              decide_qpi,
  input  logic                          item_quiet,
  input  logic                          accept_valid,
  input  logic [QPI_W-1:0]              accept_qpi,
  input  logic                          retry_push,
  input  logic [QPI_W-1:0]              retry_push_qpi,
  input  logic [PSN_W-1:0]              retry_push_psn,
  input  logic [NPKTS_W-1:0]            retry_push_npkts,
  input  logic [63:0]                   retry_push_remote,
  input  logic [31:0]                   retry_push_rkey,
  input  logic [DESC_LENGTH_W-1:0]      retry_push_length,
  input  logic [POOL_W-1:0]             retry_push_pool,
  input  logic                          retry_push_probe,

  // Dispatch seen from ingress
  input  logic                          disp_any,
  input  logic [SLICES-1:0]             disp_valid,
  input  logic [QPI_W-1:0]              disp_qpi,
  input  logic                          late_valid,
  output logic                          retry_room,

  // Packet done reports and credits
  input  logic                          done_valid,
  input  logic                          done_accept,
  input  logic [POOL_W-1:0]             done_pool,
  input  logic                          done_completes,
  input  logic [4:0]                    inflight,

  // Timer probes toward ingress
  output logic                          probe_valid,
  output logic [QPI_W-1:0]              probe_qpi,
  output logic [POOL_W-1:0]             probe_pool,
  output logic [2:0]                    probe_pmtu,
  input  logic                          probe_taken,

  // Registers
  input  logic [2:0]                    cfg_retry_limit,
  input  logic [15:0]                   cfg_timer_tick,
  output logic                          evt_reissued,
  output logic                          evt_completed,

  // Reissue, acknowledgment and completion ports
  output logic                          retry_valid,
  input  logic                          retry_ready,
  output logic [QPI_W-1:0]              retry_qpi,
  output logic [PSN_W-1:0]              retry_psn,
  output logic [NPKTS_W-1:0]            retry_npkts,
  output logic [63:0]                   retry_remote_addr,
  output logic [31:0]                   retry_rkey,
  output logic [31:0]                   retry_length,
  output logic                          ack_valid,
  input  logic                          ack_ready,
  output logic [QPI_W-1:0]              ack_qpi,
  output logic [PSN_W-1:0]              ack_psn,
  output logic                          cq_valid,
  input  logic                          cq_ready,
  output logic [QPI_W-1:0]              cq_qpi,
  output logic [PSN_W-1:0]              cq_psn,
  output logic [31:0]                   cq_length,
  output logic [1:0]                    cq_status,
  output logic                          cq_last
);

  // SLOT PHASE
  // Three equal copies, for the sequencer, the engine and the registered strobes toward
  // the slices and the pool, since one flop would drive several hundred loads.
  logic odd;
  logic odd_engine;
  logic odd_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
      odd_engine <= 1'b0;
      odd_strobe <= 1'b0;
    end else begin
      odd <= !odd;
      odd_engine <= !odd_engine;
      odd_strobe <= !odd_strobe;
    end
  end

  // REGISTRATION INPUT REGISTER
  logic                     in_valid;
  logic                     in_op;
  logic [QPI_W-1:0]         in_qpi;
  logic [PSN_W-1:0]         in_psn;
  logic [NPKTS_W-1:0]       in_npkts;
  logic [OFFSET_W-1:0]      in_end;           // low bits of the read's last PSN
  logic [2:0]               in_pmtu;
  logic [63:0]              in_host;
  logic [63:0]              in_remote;
  logic [31:0]              in_lkey;
  logic [31:0]              in_rkey;
  logic [DESC_LENGTH_W-1:0] in_length;
  logic                     in_last;
  logic                     in_take;
  logic                     in_consume;
  logic                     in_keep;          // an allocation one cycle ago
  logic                     in_fresh;         // loaded in the cycle before
  logic                     in_built;
  logic [1:0]               in_slice;

  assign in_take = req_valid && req_ready;
  assign in_slice = in_qpi[7:6];

  // A READ committed at E0 writes its descriptor from this register in E2, as the
  // register takes the next registration at the same edge at the earliest, in time for
  // a commit in E4. The ready register also stays low while every pool entry is held by
  // a registered read, so a READ is only taken with its entry. The fields load whenever
  // the register is empty. Ready depends on registered state and the input handshake
  // only.
  logic commit_built;
  logic pool_full;
  logic pool_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_fresh <= 1'b0;
      in_keep <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      in_valid <= in_take || (in_valid && !in_consume);
      in_fresh <= in_take;
      in_keep <= commit_built;
      req_ready <= cleared && !pool_full && !(in_keep && pool_last) && !in_take && !in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_ready) begin
      in_built <= 32'(req_qpi[7:6]) < SLICES;
      in_op <= req_op;
      in_qpi <= req_qpi;
      in_psn <= req_psn;
      in_npkts <= req_npkts;
      in_pmtu <= req_pmtu;
      in_host <= req_host_addr;
      in_remote <= req_remote_addr;
      in_lkey <= req_lkey;
      in_rkey <= req_rkey;
      in_length <= req_length[DESC_LENGTH_W-1:0];
      in_last <= req_last;
    end
  end

  // A READ is committed from its second cycle in the register on, and its entry is
  // written two odd slots later, so the last PSN can trail the fields by a cycle.
  always_ff @(posedge clk) begin
    in_end <= in_psn[OFFSET_W-1:0] + OFFSET_W'(in_npkts) - 1'b1;
  end

  // POOL ENTRIES IN USE
  // Counted from the registered allocation and free, so the count trails them by a
  // cycle. Ready looks at the allocation itself while it takes the last entry, and a
  // free raises ready a cycle late.
  logic [9:0] pool_used;
  logic [9:0] pool_used_next;
  logic       free_now;
  logic       free_last;

  assign pool_used_next = pool_used + 10'(in_keep) - 10'(free_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_last <= 1'b0;
      pool_used <= '0;
      pool_full <= 1'b0;
      pool_last <= 1'b0;
    end else begin
      free_last <= free_now;
      pool_used <= pool_used_next;
      if (in_keep != free_last) begin
        pool_full <= in_keep && pool_used == 10'(POOL_SIZE - 1);
        pool_last <= in_keep ? pool_used == 10'(POOL_SIZE - 2) : pool_used == 10'(POOL_SIZE);
      end
    end
  end

  // The slices answer for a copy of the row, so the query has a flop of its own.
  logic [QPI_W-1:0] work_qpi;
  logic             same_qp;          // the waiting registration's QP is the one in the sequencer

  always_ff @(posedge clk) begin
    if (req_ready) begin
      query_row <= req_qpi[ROW_W-1:0];
      same_qp <= req_qpi == work_qpi;
    end
  end

  // SLICE ANSWERS
  // Whether the waiting READ's ring is full is registered, so it holds from the second
  // cycle of the register. The answer misses a row write that lands at the same edge,
  // which is the previous registration; if that one filled this QP's ring, the
  // register says full at once.
  logic               query_answer;
  logic               in_full;
  logic               work_open;
  logic [4:0]         work_count;
  logic               append_now;

  always_comb begin
    query_answer = 1'b0;
    work_open = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (in_slice == 2'(s)) begin
        query_answer = query_full[s];
      end
      if (work_qpi[7:6] == 2'(s)) begin
        work_open = reg_open[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    in_full <= query_answer || (append_now && work_count == 5'd15 && same_qp);
  end

  // SHARED STATE, DECLARED AHEAD
  localparam logic [3:0] ENG_IDLE = 4'd0;
  localparam logic [3:0] ENG_SLOT = 4'd1;
  localparam logic [3:0] ENG_READ = 4'd2;
  localparam logic [3:0] ENG_CAPTURE = 4'd3;
  localparam logic [3:0] ENG_COPY = 4'd4;
  localparam logic [3:0] ENG_WALK = 4'd5;
  logic                  ret_open;
  logic                  eng_grant;
  logic                  eng_first;        // the engine waited long enough to go before registration
  logic                  walk_take;
  logic [QPI_W-1:0]      head_qpi;
  logic                  head_valid;
  logic                  head_dead;
  logic                  flush_free;
  logic [QPI_W-1:0]      eng_qpi;
  logic [SLICES-1:0]     eng_slices;       // slice of eng_qpi, one hot
  logic                  eng_probe;
  logic [3:0]            eng_state;
  logic                  close_any;
  logic [QPI_W-1:0]      close_qpi;
  logic [POOL_SIZE-1:0]  ready;            // per pool entry, the read is complete
  logic                  ready_set;
  logic [POOL_W-1:0]     ready_set_pool;
  logic [POOL_W-1:0]     ret_pool;
  logic                  retry_taken;

  // SEQUENCER
  // Every row change is a read in one odd slot and a write in the next: a registration
  // or a flush. Nothing else writes rows.
  localparam logic WORK_READ = 1'b0;
  localparam logic WORK_FLUSH = 1'b1;

  logic                     seq_busy;
  logic [1:0]               seq_step;
  logic                     work_kind;
  logic [POOL_W-1:0]        work_pool;
  logic                     seq_idle;
  logic                     write_due;
  logic                     close_go;
  logic                     register_free;
  logic                     commit_read;
  logic                     commit_unbuilt;
  logic                     commit_open;
  logic                     commit_skip;
  logic                     flush_go;
  logic [QPI_W-1:0]         flush_target;
  logic                     seq_go;
  logic [QPI_W-1:0]         seq_qpi;
  logic                     store_now;
  logic                     append_refused;
  logic                     flush_end;

  // A close goes first, then registration, then a retirement row read, which mostly
  // finds an even slot instead. A retirement row read that has waited four pairs goes
  // before both.
  logic register_ready;
  logic close_want;
  logic eng_wants;

  assign seq_idle = !odd && !seq_busy;
  assign write_due = !odd && seq_busy;
  assign register_ready = in_op ? !in_built || flush_free : alloc_ready && !in_fresh && !in_full && (in_built || ret_open);
  assign close_want = close_any && flush_free;
  assign close_go = seq_idle && close_want && !(eng_first && eng_wants);
  assign register_free = seq_idle && in_valid && register_ready && !close_want && !(eng_first && eng_wants);
  assign commit_read = register_free && !in_op;
  assign commit_built = commit_read && in_built;
  assign commit_unbuilt = commit_read && !in_built;
  assign commit_open = register_free && in_op && in_built;
  assign commit_skip = register_free && in_op && !in_built;
  assign flush_go = commit_open || close_go;
  assign flush_target = commit_open ? in_qpi : close_qpi;
  assign seq_go = commit_built || flush_go;
  assign seq_qpi = close_go ? close_qpi : in_qpi;
  assign in_consume = commit_read || commit_open || commit_skip;
  assign alloc = commit_built;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
      seq_step <= '0;
    end else if (seq_go) begin
      seq_busy <= 1'b1;
      seq_step <= '0;
    end else if (seq_busy) begin
      seq_step <= seq_step + 1'b1;
      if (seq_step == 2'd2) begin
        seq_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_go) begin
      work_qpi <= seq_qpi;
      work_kind <= flush_go ? WORK_FLUSH : WORK_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_built) begin
      work_pool <= alloc_pool;
    end
  end

  // The pool takes the PMTU of each item from B, so the descriptor leaves it zero.
  assign desc_wdata = {2'd0, in_psn, in_qpi, 3'd0, in_last, in_npkts, in_length, in_rkey, in_lkey, in_remote, in_host};
  assign ctl_entry = {work_pool, 1'b0, in_end, in_psn};

  // The descriptor goes out in the pool write slot after the commit. The row write lands
  // two odd slots after the read, and B and the count are known by then.
  assign store_now = odd && seq_busy && seq_step == 2'd0 && work_kind == WORK_READ;
  assign append_now = odd && seq_busy && seq_step == 2'd2 && work_kind == WORK_READ;
  assign append_refused = !work_open;
  assign flush_end = odd && seq_busy && seq_step == 2'd2 && work_kind == WORK_FLUSH;

  always_comb begin
    work_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (work_qpi[7:6] == 2'(s)) begin
        work_count = seq_count[s];
      end
    end
  end

  // CONTROL TOWARD THE SLICES
  // Strobes last the odd cycle only.
  logic [1:0] slot_slice;

  assign slot_slice = write_due ? work_qpi[7:6] : (eng_grant ? eng_qpi[7:6] : seq_qpi[7:6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= '0;
      ctl_read <= 1'b0;
      ctl_flush <= 1'b0;
      ctl_open <= 1'b0;
      ctl_walk <= 1'b0;
      ctl_write <= 1'b0;
    end else if (!odd_strobe) begin
      for (int s = 0; s < SLICES; s++) begin
        ctl_valid[s] <= (write_due || eng_grant || seq_go) && slot_slice == 2'(s);
      end
      ctl_read <= commit_built;
      ctl_flush <= flush_go;
      ctl_open <= commit_open;
      ctl_walk <= eng_grant;
      ctl_write <= write_due;
    end else begin
      ctl_valid <= '0;
      ctl_read <= 1'b0;
      ctl_flush <= 1'b0;
      ctl_open <= 1'b0;
      ctl_walk <= 1'b0;
      ctl_write <= 1'b0;
    end
  end

  // The row loads in every even cycle that starts no write, so registration's commit
  // does not reach its enable. The slices read it only in the strobe cycle and the even
  // cycle after, before it loads again.
  always_ff @(posedge clk) begin
    if (!odd && !seq_busy) begin
      ctl_row <= eng_grant ? eng_qpi[ROW_W-1:0] : seq_qpi[ROW_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (flush_go) begin
      ctl_context <= commit_open ? {1'b1, in_pmtu, in_psn} : '0;
      ctl_mark <= commit_open ? STATUS_FLUSHED : STATUS_LIMIT;
    end
  end

  // FLUSH
  logic                  flush_now;        // slices clear the QP's valid bits this cycle
  logic                  flush_last;
  logic [QPI_W-1:0]      flush_qpi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_now <= 1'b0;
      flush_last <= 1'b0;
    end else begin
      flush_now <= flush_go;
      flush_last <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_go) begin
      flush_qpi <= flush_target;
    end
  end

  // DRAIN RECORDS
  // A flush counts the packets between the port and their done report when the valid
  // bits clear. Its marked reads wait until that many reports have come. A flush that
  // finds the ring empty drops its record when it writes the row, and a record is not
  // released before then.
  logic [1:0]            record_busy;
  logic                  flush_record;
  logic [QPI_W-1:0]      record_qpi [2];
  logic [4:0]            record_count [2];
  logic [1:0]            record_drained;
  logic                  record_new;
  logic                  release_now;
  logic                  release_done;
  logic                  release_record;
  logic [QPI_W-1:0]      release_qpi;

  assign flush_free = !(record_busy[0] && record_busy[1]);
  assign record_new = record_busy[0];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record_drained[r] = record_busy[r] && record_count[r] == '0 && !(seq_busy && work_kind == WORK_FLUSH && flush_record == 1'(r));
    end
  end

  // One record is released at a time, the first that has drained.
  assign release_record = !record_drained[0];
  assign release_qpi = record_qpi[release_record];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_busy <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (flush_now && record_new == 1'(r)) begin
          record_busy[r] <= 1'b1;
        end else if ((release_done && release_record == 1'(r)) || (flush_end && work_count == '0 && flush_record == 1'(r))) begin
          record_busy[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_now) begin
      flush_record <= record_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (flush_now && record_new == 1'(r)) begin
        record_qpi[r] <= flush_qpi;
        record_count[r] <= inflight - 5'(done_valid);
      end else if (done_valid && record_count[r] != '0) begin
        record_count[r] <= record_count[r] - 1'b1;
      end
    end
  end

  // RETRY SHADOW
  // Items leave ingress one a pair and push a request nine cycles later at most. Each is
  // followed here to count the pushes still to come and to drop those of a flushed QP.
  // An item stops counting once the pool finds that it cannot push.
  // The last stage pushes in its second cycle and is counted in the queue by then.
  localparam int SHADOW = 4;

  logic [SHADOW-3:0]     shadow_valid;
  logic                  shadow_maybe;     // stage 2 may still push
  logic [SHADOW-1:0]     shadow_dead;
  logic [QPI_W-1:0]      shadow_qpi [SHADOW];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
      shadow_maybe <= 1'b0;
    end else if (!odd_strobe) begin
      shadow_valid <= {shadow_valid[0], disp_any};
      shadow_maybe <= shadow_valid[1] && !item_quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd_strobe) begin
      shadow_qpi[0] <= disp_qpi;
      shadow_dead[0] <= flush_last && disp_qpi == flush_qpi;
      for (int k = 1; k < SHADOW; k++) begin
        shadow_qpi[k] <= shadow_qpi[k-1];
        shadow_dead[k] <= shadow_dead[k-1];
      end
    end else if (flush_now) begin
      for (int k = 0; k < SHADOW; k++) begin
        if (shadow_qpi[k] == flush_qpi) begin
          shadow_dead[k] <= 1'b1;
        end
      end
    end
  end

  // RETRY QUEUE AND LIMIT CHECK
  // Ingress dispatches only while the queue has room for every push still possible: the
  // two items it sent last, those the pool has not cleared, and the new one. The queue
  // shifts toward entry 0, so the port comes straight from the head's flops. The head is
  // checked against its QP's count, and then drives the reissue port until it is taken,
  // or leaves as dropped or closing. A head that leaves does so in the next odd cycle
  // but one at the latest, from a registered shift, since pushes come in even cycles.
  localparam int RETRY_DEPTH = 3;
  localparam int RETRY_W = QPI_W + PSN_W + NPKTS_W + 64 + 32 + DESC_LENGTH_W;

  logic [RETRY_W-1:0]       retry_store [RETRY_DEPTH];
  logic [POOL_W-1:0]        retry_pool [RETRY_DEPTH];
  logic [RETRY_DEPTH-1:0]   retry_probe;      // a timer request, which counts
  logic [RETRY_DEPTH-1:0]   retry_dead;
  logic [RETRY_DEPTH-1:0]   retry_match;
  logic                     push_match;
  logic [1:0]               retry_fill;
  logic [1:0]               retry_fill_next;
  logic                     retry_pop;        // the queue shifts this cycle
  logic                     pop_due;
  logic                     pop_wait;
  logic [3:0]               retry_owed;
  logic [DESC_LENGTH_W-1:0] head_length;
  logic                     retry_discard;    // a dropped or closing head leaves

  assign {head_qpi, retry_psn, retry_npkts, retry_remote_addr, retry_rkey, head_length} = retry_store[0];
  assign head_dead = retry_dead[0];
  assign retry_qpi = head_qpi;
  assign retry_length = 32'(head_length);
  assign head_valid = retry_fill != '0;
  assign retry_fill_next = retry_fill + 2'(retry_push) - 2'(retry_pop);
  assign pop_due = retry_taken || retry_discard || pop_wait;
  assign retry_owed = 4'(retry_fill) + 4'(retry_push) - 4'(pop_due) + 4'(disp_any) + 4'(shadow_valid[0]) + 4'(shadow_valid[1] && !item_quiet) +
                      4'(shadow_maybe);

  // A waiting request dies when its QP is flushed or closed, when the report of the
  // packet that completed its read comes, and when its read retires. Each of these also
  // kills a request pushed in the same cycle.
  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_match[i] = (flush_now && retry_store[i][RETRY_W-1 -: QPI_W] == flush_qpi) ||
                       (ready_set && retry_pool[i] == ready_set_pool) ||
                       (free_now && retry_pool[i] == ret_pool);
    end
  end

  assign push_match = (flush_now && retry_push_qpi == flush_qpi) || (ready_set && retry_push_pool == ready_set_pool) ||
                      (free_now && retry_push_pool == ret_pool) || ready[retry_push_pool];

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (retry_push && retry_fill == 2'(i)) begin
        retry_store[i] <= {retry_push_qpi, retry_push_psn, retry_push_npkts, retry_push_remote, retry_push_rkey, retry_push_length};
        retry_pool[i] <= retry_push_pool;
        retry_probe[i] <= retry_push_probe;
        retry_dead[i] <= shadow_dead[SHADOW-1] || push_match;
      end else if (retry_pop && i < RETRY_DEPTH - 1) begin
        retry_store[i] <= retry_store[i + 1];
        retry_pool[i] <= retry_pool[i + 1];
        retry_probe[i] <= retry_probe[i + 1];
        retry_dead[i] <= retry_dead[i + 1] || retry_match[i + 1];
      end else begin
        retry_dead[i] <= retry_dead[i] || retry_match[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_fill <= '0;
      retry_room <= 1'b0;
      retry_pop <= 1'b0;
      pop_wait <= 1'b0;
    end else begin
      retry_fill <= retry_fill_next;
      retry_pop <= !odd_strobe && pop_due;
      pop_wait <= odd_strobe && pop_due;
      if (!odd_strobe) begin
        retry_room <= retry_owed < 4'(RETRY_DEPTH);
      end
    end
  end

  // RETRY COUNTS
  // One count per QP of a built slice. Every accepted packet of the QP clears it, and so
  // does OPEN; a timer request that is sent adds one. Accepts come in even cycles and so
  // do commits, so both clears may land together.
  localparam int BUILT_QPS = 64 * SLICES;

  logic [2:0]         retry_count [BUILT_QPS];
  logic               count_up;
  logic [QPI_W-1:0]   count_up_qpi;

  always_ff @(posedge clk) begin
    for (int q = 0; q < BUILT_QPS; q++) begin
      if ((accept_valid && accept_qpi == QPI_W'(q)) || (commit_open && in_qpi == QPI_W'(q))) begin
        retry_count[q] <= '0;
      end else if (count_up && count_up_qpi == QPI_W'(q)) begin
        retry_count[q] <= retry_count[q] + 1'b1;
      end
    end
  end

  // HEAD CHECK
  // The head's count is compared with the limit in one cycle and acted on in the next. A
  // dead head, one whose QP has an OPEN waiting in the input register, which flushes its
  // read, and one whose QP already waits to close leave without counting. A gap request
  // follows a newly accepted packet, so only timer requests count and meet the limit;
  // several gaps opened by reordering alone would otherwise spend a small limit. A limit
  // of zero still closes the QP at its first request of either kind. A request over the
  // limit leaves at once and raises its QP's close flag, so the queue never waits for a
  // drain record.
  logic               check_start;
  logic               check_send;
  logic               check_close;
  logic               check_busy;
  logic               check_over;
  logic               open_waits;
  logic               check_closing;
  logic [2:0]         head_count;
  logic               head_closing;
  logic [BUILT_QPS-1:0] close_flag;

  always_comb begin
    head_count = '0;
    head_closing = 1'b0;
    for (int q = 0; q < BUILT_QPS; q++) begin
      if (head_qpi == QPI_W'(q)) begin
        head_count = retry_count[q];
        head_closing = close_flag[q];
      end
    end
  end

  assign check_start = head_valid && !retry_valid && !pop_due && !retry_pop && !check_busy;
  assign check_send = check_busy && !head_dead && !retry_match[0] && !open_waits && !check_closing && !check_over;
  assign check_close = check_busy && !head_dead && !retry_match[0] && !open_waits && !check_closing && check_over;
  assign count_up = check_send && retry_probe[0];
  assign count_up_qpi = head_qpi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_busy <= 1'b0;
    end else begin
      check_busy <= check_start;
    end
  end

  always_ff @(posedge clk) begin
    if (check_start) begin
      check_over <= (retry_probe[0] || cfg_retry_limit == '0) && head_count >= cfg_retry_limit;
      open_waits <= in_valid && in_op && in_qpi == head_qpi;
      check_closing <= head_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_taken <= 1'b0;
      retry_discard <= 1'b0;
    end else begin
      retry_discard <= check_busy && !check_send;
      if (check_send) begin
        retry_valid <= 1'b1;
      end else if (retry_ready) begin
        retry_valid <= 1'b0;
      end
      retry_taken <= retry_valid && retry_ready;
    end
  end

  assign evt_reissued = retry_taken;

  // CLOSE FLAGS
  // A QP over its limit waits here for a free drain record. A flush of the QP, its own
  // close or an OPEN, lowers the flag. The lowest flagged QP goes first, through a
  // two-stage encoder. The encoder trails the flags by three cycles, so no close starts
  // in the three cycles after a flush, which could still offer the flushed QP.
  localparam int CLOSE_GROUPS = 16;
  localparam int CLOSE_GROUP_W = BUILT_QPS / CLOSE_GROUPS;

  logic [CLOSE_GROUPS-1:0]  close_group_any;
  logic [3:0]               close_group;
  logic [CLOSE_GROUP_W-1:0] close_word;
  logic [3:0]               close_word_group;
  logic                     close_pick_valid;
  logic [2:0]               close_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_flag <= '0;
    end else begin
      for (int q = 0; q < BUILT_QPS; q++) begin
        if (flush_now && flush_qpi == QPI_W'(q)) begin
          close_flag[q] <= 1'b0;
        end else if (check_close && head_qpi == QPI_W'(q)) begin
          close_flag[q] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    close_group = '0;
    for (int g = CLOSE_GROUPS - 1; g >= 0; g--) begin
      if (close_group_any[g]) begin
        close_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_group_any <= '0;
      close_pick_valid <= 1'b0;
    end else begin
      for (int g = 0; g < CLOSE_GROUPS; g++) begin
        close_group_any[g] <= |close_flag[CLOSE_GROUP_W * g +: CLOSE_GROUP_W];
      end
      close_pick_valid <= |close_group_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_quiet <= '0;
    end else begin
      close_quiet <= {close_quiet[1:0], flush_now};
    end
  end

  always_ff @(posedge clk) begin
    close_word <= close_flag[CLOSE_GROUP_W * close_group +: CLOSE_GROUP_W];
    close_word_group <= close_group;
  end

  always_comb begin
    close_qpi = QPI_W'(CLOSE_GROUP_W * close_word_group);
    for (int i = CLOSE_GROUP_W - 1; i >= 0; i--) begin
      if (close_word[i]) begin
        close_qpi = QPI_W'(CLOSE_GROUP_W * close_word_group + i);
      end
    end
  end

  assign close_any = close_pick_valid && |close_word && !flush_now && close_quiet == '0;

  // READY BITS
  // A read is ready once the report of the packet that completed it has come. The report
  // and the clear by a registration reach the 512 bits one cycle later.
  logic                 done_ready;
  logic                 ready_clear;
  logic [POOL_W-1:0]    ready_clear_pool;

  assign done_ready = done_valid && done_accept && done_completes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_set <= 1'b0;
      ready_clear <= 1'b0;
    end else begin
      ready_set <= done_ready;
      ready_clear <= append_now;
    end
  end

  always_ff @(posedge clk) begin
    ready_set_pool <= done_pool;
    ready_clear_pool <= work_pool;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_SIZE; i++) begin
      if (ready_set && ready_set_pool == POOL_W'(i)) begin
        ready[i] <= 1'b1;
      end else if (ready_clear && ready_clear_pool == POOL_W'(i)) begin
        ready[i] <= 1'b0;
      end
    end
  end

  // QP OF EACH COMPLETING PACKET
  // Completing packets are decided and reported in one order, at most 16 at a time.
  localparam int TRACK_DEPTH = 16;

  logic [QPI_W-1:0]     track_qpi [TRACK_DEPTH];
  logic [3:0]           track_write;
  logic [3:0]           track_read;
  logic                 track_push;
  logic [QPI_W-1:0]     track_push_qpi;
  logic [QPI_W-1:0]     done_qpi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_push <= 1'b0;
      track_write <= '0;
      track_read <= '0;
    end else begin
      track_push <= decide && decide_completes;
      track_write <= track_write + 4'(track_push);
      track_read <= track_read + 4'(done_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      track_push_qpi <= decide_qpi;
    end
    if (track_push) begin
      track_qpi[track_write] <= track_push_qpi;
    end
  end

  assign done_qpi = track_qpi[track_read];

  // RETIREMENT STAGE
  // A read of the walk is issued in an odd cycle for the pool write slot after it, when
  // registration stores no descriptor there, or in an even cycle for the pool read slot
  // after it, when no item takes that slot. Its descriptor lands two cycles after the
  // issue in a queue of three, which hands its head to the output registers of cq_ and
  // ack_ once both are empty. The head's pool entry and ring head are freed in an even
  // cycle first, while its last PSN is summed, so the queue hands one read every two
  // cycles. The ready inputs only clear the output valids, so the stage and the walk act
  // on registered state. A read is issued only with room for it in the queue, counting
  // the reads still in flight.
  localparam int RET_DEPTH = 3;

  logic                     issue;
  logic                     issue_odd;        // for the pool write slot
  logic                     issue_even;       // for the pool read slot
  logic [1:0]               read_flight;      // issued one and two cycles ago
  logic [POOL_W-1:0]        read_pool [2];
  logic [1:0]               read_status [2];
  logic [POOL_W-1:0]        issue_pool;
  logic [1:0]               issue_status;
  logic                     land;
  logic [RET_DEPTH-1:0]     ret_valid;
  logic                     ret_freed;        // the head is freed
  logic [1:0]               ret_status [RET_DEPTH];
  logic [POOL_W-1:0]        ret_pools [RET_DEPTH];
  logic [QPI_W-1:0]         ret_qpis [RET_DEPTH];
  logic [PSN_W-1:0]         ret_psns [RET_DEPTH];
  logic [NPKTS_W-1:0]       ret_npkts [RET_DEPTH];
  logic [DESC_LENGTH_W-1:0] ret_lengths [RET_DEPTH];
  logic [RET_DEPTH-1:0]     ret_lasts;
  logic [QPI_W-1:0]         ret_qpi;
  logic [PSN_W-1:0]         ret_end;
  logic                     ret_hand;
  logic                     ret_stuck;
  logic                     ret_room;
  logic                     frees_done;       // no read issued is left to free
  logic [1:0]               ret_fill;
  logic [1:0]               ret_slot;         // the entry that a push fills
  logic [DESC_LENGTH_W-1:0] cq_bytes;

  always_comb begin
    ret_fill = '0;
    for (int i = 0; i < RET_DEPTH; i++) begin
      ret_fill = ret_fill + 2'(ret_valid[i]);
    end
  end

  assign land = read_flight[1];
  assign ret_open = read_flight == '0 && ret_valid == '0;
  assign ret_room = 3'(ret_fill) + 3'(read_flight[0]) + 3'(read_flight[1]) < 3'(RET_DEPTH);
  assign frees_done = read_flight == '0 && ret_valid[RET_DEPTH-1:1] == '0 && (!ret_valid[0] || ret_freed);
  assign ret_hand = ret_valid[0] && ret_freed && !cq_valid && !ack_valid;
  assign free_now = !odd_engine && ret_valid[0] && !ret_freed;
  assign ret_pool = ret_pools[0];
  assign ret_qpi = ret_qpis[0];
  assign issue = issue_odd || issue_even;
  assign ret_slot = ret_fill - 2'(ret_hand);

  // The stage counts as held from the cycle after the output registers first refuse it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_stuck <= 1'b0;
    end else begin
      ret_stuck <= ret_valid[0] && ret_freed && !ret_hand;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_pool[0] <= issue_pool;
    read_status[0] <= issue_status;
    read_pool[1] <= read_pool[0];
    read_status[1] <= read_status[0];
  end

  // A READ of a slice that is not built finishes at once, from the input register, with
  // no entry to free. The queue shifts toward entry 0 as its head leaves.
  logic ret_push;

  assign ret_push = land || commit_unbuilt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_freed <= 1'b0;
    end else begin
      for (int i = 0; i < RET_DEPTH; i++) begin
        ret_valid[i] <= (ret_push && i == int'(ret_slot)) || (ret_hand ? i < RET_DEPTH - 1 && ret_valid[i + 1] : ret_valid[i]);
      end
      if (ret_hand || !ret_valid[0]) begin
        ret_freed <= ret_hand && ret_valid[1] ? 1'b0 : commit_unbuilt;
      end else if (free_now) begin
        ret_freed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RET_DEPTH; i++) begin
      if (ret_push && i == int'(ret_slot)) begin
        if (land) begin
          ret_pools[i] <= read_pool[1];
          ret_status[i] <= read_status[1];
          ret_qpis[i] <= desc_rdata[DESC_QPI +: QPI_W];
          ret_psns[i] <= desc_rdata[DESC_PSN +: PSN_W];
          ret_npkts[i] <= desc_rdata[DESC_NPKTS +: NPKTS_W];
          ret_lengths[i] <= desc_rdata[DESC_LENGTH +: DESC_LENGTH_W];
          ret_lasts[i] <= desc_rdata[DESC_LAST];
        end else begin
          ret_status[i] <= STATUS_REFUSED;
          ret_qpis[i] <= in_qpi;
          ret_psns[i] <= in_psn;
          ret_lengths[i] <= in_length;
          ret_lasts[i] <= in_last;
        end
      end else if (ret_hand && i < RET_DEPTH - 1) begin
        ret_status[i] <= ret_status[i + 1];
        ret_pools[i] <= ret_pools[i + 1];
        ret_qpis[i] <= ret_qpis[i + 1];
        ret_psns[i] <= ret_psns[i + 1];
        ret_npkts[i] <= ret_npkts[i + 1];
        ret_lengths[i] <= ret_lengths[i + 1];
        ret_lasts[i] <= ret_lasts[i + 1];
      end
    end
    if (free_now) begin
      ret_end <= ret_psns[0] + PSN_W'(ret_npkts[0]) - 1'b1;
    end
  end

  // OUTPUT REGISTERS
  // The status and last flag of cq_ have a reset, so the control bits of the port are
  // known from the reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
      ack_valid <= 1'b0;
      evt_completed <= 1'b0;
      cq_status <= STATUS_DONE;
      cq_last <= 1'b0;
    end else begin
      cq_valid <= ret_hand || (cq_valid && !cq_ready);
      ack_valid <= (ret_hand && ret_status[0] == STATUS_DONE) || (ack_valid && !ack_ready);
      evt_completed <= cq_valid && cq_ready;
      if (ret_hand) begin
        cq_status <= ret_status[0];
        cq_last <= ret_lasts[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_hand) begin
      cq_qpi <= ret_qpi;
      cq_psn <= ret_psns[0];
      cq_bytes <= ret_lengths[0];
      ack_qpi <= ret_qpi;
      ack_psn <= ret_end;
    end
  end

  assign cq_length = 32'(cq_bytes);

  // DESCRIPTOR PORT
  // The pool index loads in every cycle, for the slot of the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_write <= 1'b0;
      desc_late <= 1'b0;
    end else begin
      desc_late <= issue_even;
      if (odd_strobe) begin
        desc_valid <= store_now || issue_odd;
        desc_write <= store_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    desc_pool <= store_now ? work_pool : issue_pool;
  end

  // FREES
  assign pool_free_valid = free_now;
  assign pool_free_index = ret_pool;
  assign head_free_row = ret_qpi[ROW_W-1:0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_free[s] = free_now && ret_qpi[7:6] == 2'(s);
    end
  end

  // RETRANSMIT TIMERS
  // An age runs while the QP's ring holds a read and rests at zero while it is empty.
  // Accepted packets and the row read of a service of an expired QP restart it through
  // one port. Accepts are reported in even cycles and row reads happen in odd ones.
  logic [15:0]       tick_count;
  logic              tick;
  logic [QPS-1:0]    nonempty;
  logic [1:0]        age [QPS];
  logic [QPS-1:0]    expired;
  logic              age_clear;
  logic [QPI_W-1:0]  age_qpi;
  logic              pick_valid;
  logic [QPI_W-1:0]  pick_qpi;
  logic              pick_expired;
  logic              eng_pick;

  // The tick is a register, high for one cycle in every TIMER_TICK.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd1;
      tick <= 1'b0;
    end else begin
      tick <= tick_count == 16'd1;
      tick_count <= tick_count == 16'd1 ? cfg_timer_tick : tick_count - 1'b1;
    end
  end

  always_comb begin
    nonempty = '0;
    for (int s = 0; s < SLICES; s++) begin
      nonempty[64 * s +: 64] = busy_rows[s];
    end
  end

  assign age_clear = accept_valid || (eng_state == ENG_READ && eng_probe);
  assign age_qpi = odd_strobe ? eng_qpi : accept_qpi;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QPS; q++) begin
      if (!nonempty[q] || (age_clear && age_qpi == QPI_W'(q))) begin
        age[q] <= '0;
      end else if (tick && age[q] != 2'd3) begin
        age[q] <= age[q] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QPS; q++) begin
      expired[q] = nonempty[q] && age[q] == 2'd3;
    end
  end

  // SERVICE
  // One engine serves a QP at a time: it reads the QP's row in a free odd slot, probes
  // the head read if the QP's timer expired, and retires reads from the head while they
  // are finished. A QP asks for service when a read of it may have become retirable. An
  // idle engine takes such a request at once when the encoder offers none.
  localparam int QP_GROUPS = 16;
  localparam int QP_GROUP_W = QPS / QP_GROUPS;


  logic [QPS-1:0]        pending;
  logic [QPS-1:0]        need;
  logic [QPS-1:0]        served_above;     // QPs above the one picked last
  logic [QP_GROUPS-1:0]  need_group_any;
  logic [QP_GROUPS-1:0]  need_group_above;
  logic                  need_wrap;
  logic [3:0]            need_group;
  logic                  need_word_valid;
  logic [3:0]            need_word_group;
  logic [QP_GROUP_W-1:0] need_word;
  logic                  eng_idle;
  logic                  eng_direct;
  logic                  direct_note;
  logic                  direct_hurry;
  logic                  direct_release;
  logic                  direct_done;
  logic [QPI_W-1:0]      direct_qpi;
  logic                  held;
  logic                  held_last;
  logic                  hurry;
  logic                  note_append;
  logic                  take_done;
  logic                  eng_abort;
  logic                  eng_stop;
  logic                  eng_yield;
  logic [ENTRIES-1:0]    walk_place;       // position of the walk in the ring, one hot
  logic [4:0]            walk_left;
  logic [1:0]            sel_mark;
  logic [POOL_W-1:0]     sel_pool;
  logic                  sel_live;
  logic                  draining;
  logic                  finished;
  logic                  hurry_other;      // a READ of another QP waits for an entry
  logic                  done_last;
  logic [QPI_W-1:0]      done_qpi_last;
  logic [WALK_W-1:0]     walk_entry;       // the entry at walk_place
  logic [3:0]            slice_head;
  logic [4:0]            slice_count;
  logic [2:0]            slice_pmtu;
  logic [2:0]            eng_pmtu;
  logic                  walk_advance;
  logic                  walk_first;       // the head is still to be selected
  logic                  sel_valid;
  logic                  sel_first;
  logic                  look_valid;
  logic                  look_first;
  logic                  look_live;
  logic [1:0]            look_mark;
  logic [POOL_W-1:0]     look_pool;
  logic                  look_ready;
  logic                  judge_valid;
  logic                  judge_go;
  logic [1:0]            judge_mark;
  logic [POOL_W-1:0]     judge_pool;
  logic [15:0]           ready_word;

  // The encoder takes QPs in turn. It keeps which groups of 16 QPs ask, both in all and
  // above the QP that it picked last, takes the first group above that QP, or else the
  // first group, in the next cycle, and the first QP of that group that asks, above the
  // last one or from the start, in the cycle after. The ages and the slices' ring counts
  // have no reset and hold stale values until the context clear has run, so no QP asks
  // before then.
  assign need = ({QPS{!ret_stuck}} & pending) | ({QPS{!probe_valid}} & expired);
  assign need_wrap = need_group_above == '0;

  always_comb begin
    need_group = '0;
    for (int g = QP_GROUPS - 1; g >= 0; g--) begin
      if (need_wrap ? need_group_any[g] : need_group_above[g]) begin
        need_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_group_any <= '0;
      need_group_above <= '0;
      need_word_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      for (int g = 0; g < QP_GROUPS; g++) begin
        need_group_any[g] <= cleared && |need[QP_GROUP_W * g +: QP_GROUP_W];
        need_group_above[g] <= cleared && |(need[QP_GROUP_W * g +: QP_GROUP_W] & served_above[QP_GROUP_W * g +: QP_GROUP_W]);
      end
      need_word_valid <= |need_group_any;
      pick_valid <= need_word_valid && |need_word;
    end
  end

  always_ff @(posedge clk) begin
    need_word_group <= need_group;
    need_word <= need[QP_GROUP_W * need_group +: QP_GROUP_W] & (need_wrap ? {QP_GROUP_W{1'b1}} : served_above[QP_GROUP_W * need_group +: QP_GROUP_W]);
    pick_qpi <= {need_word_group, 4'd0};
    for (int i = QP_GROUP_W - 1; i >= 0; i--) begin
      if (need_word[i]) begin
        pick_qpi <= {need_word_group, 4'(i)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_above <= '0;
    end else if (eng_pick) begin
      for (int q = 0; q < QPS; q++) begin
        served_above[q] <= QPI_W'(q) > pick_qpi;
      end
    end
  end

  // The encoder trails the requests by three cycles, and a service lasts longer than that,
  // so a QP that was just taken is not taken again from a stale answer. A refused append
  // goes first, since it has no other way into the requests in that cycle. A walk held by
  // cq_ or ack_ gives way when another QP waits, and asks for service again.
  // A refused append reaches the requests two cycles later, in the next odd cycle.
  logic             note_wait;
  logic [QPI_W-1:0] note_qpi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_wait <= 1'b0;
      note_append <= 1'b0;
    end else begin
      note_wait <= append_now && append_refused;
      note_append <= note_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (append_now) begin
      note_qpi <= work_qpi;
    end
  end

  assign eng_idle = eng_state == ENG_IDLE;
  assign pick_expired = expired[pick_qpi];
  assign direct_note = eng_idle && note_append;
  assign direct_hurry = eng_idle && !note_append && hurry;
  assign direct_release = eng_idle && !note_append && !hurry && !pick_valid && release_now;
  assign direct_done = eng_idle && !note_append && !hurry && !pick_valid && !release_now && done_ready;
  assign eng_direct = direct_note || direct_hurry || direct_release || direct_done;
  // The encoder may still offer a QP for its timer alone while a probe waits. Such a
  // pick waits for the encoder's next answer, since its service would make no probe
  // and the QP would wait a whole round.
  assign eng_pick = eng_idle && pick_valid && !note_append && !hurry && !(pick_expired && !pending[pick_qpi] && probe_valid);
  assign direct_qpi = note_append ? note_qpi : (hurry ? in_qpi : (release_now ? release_qpi : done_qpi));
  assign eng_abort = flush_go && !eng_idle && flush_target == eng_qpi;
  assign eng_stop = eng_state == ENG_WALK && judge_valid && judge_go && ret_stuck && pick_valid && !note_append;
  assign eng_yield = issue && hurry_other;

  // ROW READ OF A SERVICE
  // The engine asks its slice for an even slot that no header takes, and takes an odd
  // one when the sequencer has nothing to do, both once every read it issued has been
  // freed. An even read is not taken while a flush is under way, since that read could
  // miss the flush's marks. The slice takes an even slot on the request alone, so it
  // may read a row that the engine then does not take; that copy is replaced before
  // the engine's next service uses one.
  logic       walk_req;
  logic       eng_even;                   // the service read its row in an even slot
  logic [2:0] eng_wait;
  logic       eng_disp;

  always_comb begin
    eng_disp = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      eng_disp = eng_disp | (eng_slices[s] && disp_valid[s]);
    end
  end

  logic walk_offer;

  assign walk_offer = eng_state == ENG_SLOT && !odd_engine && walk_req && !eng_disp && frees_done &&
                      !(seq_busy && work_kind == WORK_FLUSH);
  assign walk_take = walk_offer && !eng_abort;
  assign eng_wants = eng_state == ENG_SLOT && frees_done && !walk_offer;
  assign eng_grant = eng_wants && seq_idle && (eng_first || (!close_want && !(in_valid && register_ready)));
  assign eng_first = eng_wait == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_req <= 1'b0;
      eng_wait <= '0;
    end else begin
      walk_req <= ((eng_state == ENG_SLOT && !walk_take && !eng_grant) || eng_pick || eng_direct) && !eng_abort && frees_done;
      if (eng_state != ENG_SLOT) begin
        eng_wait <= '0;
      end else if (!odd_engine && frees_done && !eng_first) begin
        eng_wait <= eng_wait + 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      walk_valid[s] = walk_req && eng_slices[s];
    end
  end

  assign walk_row = eng_qpi[ROW_W-1:0];

  always_ff @(posedge clk) begin
    if (eng_state == ENG_SLOT) begin
      eng_even <= walk_take;
    end
  end

  // A READ that waits for a read entry of its QP gets that QP served first: once when
  // it starts to wait and again after each done report of the QP. A walk of another
  // QP gives way after the read it is retiring.
  assign held = in_valid && !in_fresh && !in_op && in_built && in_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= 1'b0;
      hurry <= 1'b0;
      hurry_other <= 1'b0;
    end else begin
      held_last <= held;
      hurry_other <= hurry && eng_qpi != in_qpi;
      if (!held || direct_hurry) begin
        hurry <= 1'b0;
      end else if (!held_last || (done_last && done_qpi_last == in_qpi)) begin
        hurry <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eng_state == ENG_COPY) begin
      eng_pmtu <= slice_pmtu;
    end
  end

  // A drained record is released in the even cycle in which it is seen.
  assign release_now = !odd_engine && |record_drained;
  assign release_done = release_now;
  assign take_done = direct_done;

  always_comb begin
    draining = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (record_busy[r] && record_qpi[r] == eng_qpi) begin
        draining = 1'b1;
      end
    end
  end

  always_comb begin
    case (look_mark)
      STATUS_DONE:    finished = look_ready;
      STATUS_REFUSED: finished = 1'b1;
      default:        finished = !draining;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_state <= ENG_IDLE;
    end else if (eng_abort) begin
      eng_state <= ENG_IDLE;
    end else begin
      case (eng_state)
        ENG_IDLE:    eng_state <= eng_pick || eng_direct ? ENG_SLOT : ENG_IDLE;
        ENG_SLOT:    eng_state <= eng_grant || walk_take ? ENG_READ : ENG_SLOT;
        ENG_READ:    eng_state <= eng_even ? ENG_COPY : ENG_CAPTURE;
        ENG_CAPTURE: eng_state <= ENG_COPY;
        ENG_COPY:    eng_state <= ENG_WALK;
        default:     eng_state <= (judge_valid && !judge_go) || eng_stop || eng_yield ? ENG_IDLE : ENG_WALK;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (eng_pick || eng_direct) begin
      eng_qpi <= eng_pick ? pick_qpi : direct_qpi;
      for (int s = 0; s < SLICES; s++) begin
        eng_slices[s] <= (eng_pick ? pick_qpi[7:6] : direct_qpi[7:6]) == 2'(s);
      end
      eng_probe <= eng_pick && pick_expired && !probe_valid;
    end else if (walk_advance && look_valid && look_first) begin
      eng_probe <= 1'b0;
    end
  end

  // ROW AND WALK
  // The head entry, the count and the PMTU are taken once the slice holds the row. The
  // walk then judges one entry a cycle through three stages, selecting it from the
  // slice's copy, registering the group of 16 ready bits that holds its pool index and
  // judging it with its ready bit, and stalls while the judged entry waits for a slot.
  // Entries after the head are judged before the reads ahead of them retire: a ready
  // bit only rises while its read is in the ring, and a flushed entry's drain record
  // can only end, so a finished entry stays finished and one judged too early ends the
  // walk, to be served again on the report that finishes it.

  always_comb begin
    slice_head = '0;
    slice_count = '0;
    slice_pmtu = '0;
    walk_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (eng_slices[s]) begin
        slice_head = walk_head[s];
        slice_count = walk_count[s];
        slice_pmtu = reg_pmtu[s];
        for (int e = 0; e < ENTRIES; e++) begin
          walk_entry = walk_entry | (walk_place[e] ? walk_entries[s][e] : '0);
        end
      end
    end
  end

  assign walk_advance = eng_state == ENG_WALK && (!judge_valid || issue);

  always_ff @(posedge clk) begin
    if (eng_state == ENG_COPY) begin
      walk_place <= ENTRIES'(1) << slice_head;
      walk_left <= slice_count;
      walk_first <= 1'b1;
    end else if (walk_advance) begin
      walk_place <= {walk_place[ENTRIES-2:0], walk_place[ENTRIES-1]};
      walk_left <= walk_left - 5'(walk_left != '0);
      walk_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || eng_state != ENG_WALK) begin
      sel_valid <= 1'b0;
      look_valid <= 1'b0;
      judge_valid <= 1'b0;
    end else if (walk_advance) begin
      sel_valid <= 1'b1;
      look_valid <= sel_valid;
      judge_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_advance) begin
      {sel_mark, sel_pool} <= walk_entry;
      sel_live <= walk_left != '0;
      sel_first <= walk_first;
      look_mark <= sel_mark;
      look_pool <= sel_pool;
      look_live <= sel_live;
      look_first <= sel_first;
      ready_word <= ready[16 * sel_pool[POOL_W-1:4] +: 16];
      judge_go <= look_live && finished;
      judge_mark <= look_mark;
      judge_pool <= look_pool;
    end
  end

  assign look_ready = ready_word[look_pool[3:0]];

  // A read goes to the pool write slot after an odd cycle that stores no descriptor, or
  // to the pool read slot after an even cycle that no item takes.
  logic walk_issue;

  assign walk_issue = eng_state == ENG_WALK && judge_valid && judge_go && ret_room && !eng_abort &&
                      (odd_engine ? !store_now && !note_append : !late_valid);
  assign issue_odd = walk_issue && odd_engine;
  assign issue_even = walk_issue && !odd_engine;
  assign issue_pool = judge_pool;
  assign issue_status = judge_mark;

  // SERVICE REQUESTS
  // Done reports of completing packets and releases of drain records set requests
  // through ports of their own. Refused appends and an engine that gave up set them
  // through a third port, by which a service also clears its QP's request when it reads
  // the row: whatever happened before that read, the walk sees. The ports are
  // registered, so they keep their order, and a set wins over a clear in the same cycle.
  logic             port_write;
  logic             port_set;
  logic [QPI_W-1:0] port_qpi;
  logic             port_write_last;
  logic             port_set_last;
  logic [QPI_W-1:0] port_qpi_last;
  logic             done_set_last;
  logic             release_set_last;
  logic [QPI_W-1:0] release_qpi_last;

  assign port_set = !(eng_grant || walk_take);
  assign port_write = (note_append && !direct_note) || eng_abort || eng_stop || eng_yield || eng_grant || walk_take;
  assign port_qpi = note_append ? note_qpi : eng_qpi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write_last <= 1'b0;
      release_set_last <= 1'b0;
      done_set_last <= 1'b0;
      done_last <= 1'b0;
    end else begin
      port_write_last <= port_write;
      release_set_last <= release_now && !direct_release;
      done_set_last <= done_ready && !take_done;
      done_last <= done_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_set_last <= port_set;
    port_qpi_last <= port_qpi;
    release_qpi_last <= release_qpi;
    done_qpi_last <= done_qpi;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int q = 0; q < QPS; q++) begin
        if (done_set_last && done_qpi_last == QPI_W'(q)) begin
          pending[q] <= 1'b1;
        end else if (release_set_last && release_qpi_last == QPI_W'(q)) begin
          pending[q] <= 1'b1;
        end else if (port_write_last && port_qpi_last == QPI_W'(q)) begin
          pending[q] <= port_set_last;
        end
      end
    end
  end

  // PROBES
  // The head read is probed while it is live and not complete. A flush of its QP, its
  // retirement, or an accepted packet of the QP, which restarts the timer, takes back a
  // probe that ingress has not dispatched. A service that starts while a probe waits
  // makes none and leaves the timer expired, so a waiting probe is never replaced.
  logic probe_set;
  logic probe_cancel;

  assign probe_set = walk_advance && look_valid && look_first && eng_probe && look_live && look_mark == STATUS_DONE && !look_ready;
  assign probe_cancel = (flush_now && probe_qpi == flush_qpi) || (free_now && probe_pool == ret_pool) || (accept_valid && accept_qpi == probe_qpi);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else if (probe_set) begin
      probe_valid <= 1'b1;
    end else if (probe_taken || probe_cancel) begin
      probe_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_set) begin
      probe_qpi <= eng_qpi;
      probe_pool <= look_pool;
      probe_pmtu <= eng_pmtu;
    end
  end

endmodule
