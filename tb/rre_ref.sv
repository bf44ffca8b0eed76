`timescale 1ns/1ps

package rre_ref;

  // RESPONSE CLASSES
  localparam int CLASS_ACCEPTED  = 0;
  localparam int CLASS_DUPLICATE = 1;
  localparam int CLASS_STRAY     = 2;
  localparam int CLASS_STALE     = 3;
  localparam int CLASS_ERROR     = 4;
  localparam int CLASS_REFUSED   = 5;

  // COMPLETION STATUS
  localparam int STATUS_DONE    = 0;
  localparam int STATUS_LIMIT   = 1;
  localparam int STATUS_FLUSHED = 2;
  localparam int STATUS_REFUSED = 3;

  // OPCODES
  localparam bit [1:0] OP_FIRST  = 2'd0;
  localparam bit [1:0] OP_MIDDLE = 2'd1;
  localparam bit [1:0] OP_LAST   = 2'd2;
  localparam bit [1:0] OP_ONLY   = 2'd3;

  // A header taken this close to a flush, a close or a retirement of its
  // read may be classified against the state before or after that event.
  localparam longint RACE_CYCLES = 48;

  // Packets accepted this recently may not yet be seen by a timer probe.
  localparam longint PROBE_CYCLES = 24;

  // A READ taken with a read entry free is in its row this many cycles later
  localparam longint ROW_CYCLES = 64;

  // An accepted packet clears its QP's retry count this many cycles after
  // its header, and a request is checked in the cycle before it is first
  // offered. A clear and a check this close may fall in either order.
  localparam longint CLEAR_CYCLES = 7;
  localparam longint COUNT_SLACK = 3;

  // A request offered this many cycles after an OPEN of its QP was checked
  // before the OPEN cleared the count.
  localparam longint OPEN_CHECK_CYCLES = 16;

  // A request first offered more than this many cycles after hw_ took the
  // last byte of its complete read should have been dropped.
  localparam longint DONE_CYCLES = 12;

  localparam int POOL_ENTRIES = 512;
  localparam int READ_ENTRIES = 16;

  function automatic string class_name(int c);
    case (c)
      CLASS_ACCEPTED:  return "accepted";
      CLASS_DUPLICATE: return "duplicate";
      CLASS_STRAY:     return "stray";
      CLASS_STALE:     return "stale";
      CLASS_ERROR:     return "error";
      default:         return "refused";
    endcase
  endfunction

  function automatic string status_name(int s);
    case (s)
      STATUS_DONE:    return "done";
      STATUS_LIMIT:   return "retry limit";
      STATUS_FLUSHED: return "flushed";
      default:        return "refused";
    endcase
  endfunction

  // PAYLOAD CONTENT
  // Every packet's bytes follow from its QP, PSN and the nonce of the read
  // that the sender meant, so a retransmission repeats them exactly and a
  // stale packet never matches another read's data.
  function automatic bit [31:0] payload_word(bit [7:0] qpi, bit [23:0] psn, bit [31:0] nonce, int word);
    bit [31:0] h;
    h = {psn, qpi} ^ (nonce * 32'h9E3779B1) ^ (32'(word) * 32'h85EBCA77);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic bit [7:0] payload_byte(bit [7:0] qpi, bit [23:0] psn, bit [31:0] nonce, int index);
    bit [31:0] w;
    w = payload_word(qpi, psn, nonce, index >> 2);
    return w[8 * (index & 3) +: 8];
  endfunction

  // Signed distance a - b in the PSN space
  function automatic int psn_diff(bit [23:0] a, bit [23:0] b);
    bit [23:0] d;
    d = a - b;
    return d[23] ? int'(d) - (1 << 24) : int'(d);
  endfunction

  // READ REGISTRATION
  class read_c;
    int          id;
    bit [31:0]   nonce;
    bit [7:0]    qpi;
    bit [23:0]   psn;
    int          npkts;
    int          pmtu;
    bit [63:0]   host_addr;
    bit [63:0]   remote_addr;
    bit [31:0]   lkey;
    bit [31:0]   rkey;
    bit [31:0]   length;
    bit          last;

    longint      taken_cycle;
    bit          refused;
    bit          live;
    longint      gone_cycle;
    bit [63:0]   window;
    bit [63:0]   maybe;
    longint      accept_cycle[64];
    bit [3:0]    status_allowed;
    longint      bytes_due;
    longint      bytes_taken;
    longint      data_cycle;
    bit          cq_seen;
    bit          cq_taken;
    int          cq_status;
    bit          acked;
    longint      cq_cycle;
    longint      flush_cycle;
    bit [31:0]   packet_nonce[64];
    int          sent;
    longint      offer_cycle;
    longint      ack_offer_cycle;
    bit          holds_entry;
    bit          entry_freed;
    bit          held;
    longint      free_cycle;

    function new();
      id = 0;
      nonce = 0;
      qpi = 0;
      psn = 0;
      npkts = 1;
      pmtu = 256;
      host_addr = 0;
      remote_addr = 0;
      lkey = 0;
      rkey = 0;
      length = 1;
      last = 1;
      taken_cycle = -1;
      refused = 0;
      live = 0;
      gone_cycle = 0;
      window = 0;
      maybe = 0;
      foreach (accept_cycle[i]) accept_cycle[i] = 0;
      status_allowed = 0;
      bytes_due = 0;
      bytes_taken = 0;
      data_cycle = -1;
      cq_seen = 0;
      cq_taken = 0;
      cq_status = 0;
      acked = 0;
      cq_cycle = -1;
      flush_cycle = -1;
      foreach (packet_nonce[i]) packet_nonce[i] = 0;
      sent = 0;
      offer_cycle = -1;
      ack_offer_cycle = -1;
      holds_entry = 0;
      entry_freed = 0;
      held = 0;
      free_cycle = -1;
    endfunction

    function bit [23:0] psn_of(int k);
      return psn + 24'(k);
    endfunction

    function bit [23:0] last_psn();
      return psn + 24'(npkts - 1);
    endfunction

    function int offset(bit [23:0] p);
      bit [23:0] d;
      d = p - psn;
      return (int'(d) < npkts) ? int'(d) : -1;
    endfunction

    function int packet_bytes(int k);
      return (k < npkts - 1) ? pmtu : int'(length) - (npkts - 1) * pmtu;
    endfunction

    function bit [63:0] full_mask();
      return (npkts >= 64) ? '1 : ((64'd1 << npkts) - 64'd1);
    endfunction

    function bit complete();
      return (window & full_mask()) == full_mask();
    endfunction

    function int missing();
      for (int k = 0; k < npkts; k++)
        if (!window[k]) return k;
      return -1;
    endfunction

    function bit [1:0] opcode_of(int k);
      if (npkts == 1) return OP_ONLY;
      if (k == 0) return OP_FIRST;
      if (k == npkts - 1) return OP_LAST;
      return OP_MIDDLE;
    endfunction

    // A responder answers a reissue as a new READ from the reissued PSN, so
    // an opcode is out of place only where no such answer can carry it.
    function bit opcode_fits(int k, bit [1:0] opcode);
      case (opcode)
        OP_FIRST:  return k != npkts - 1;
        OP_MIDDLE: return k != 0 && k != npkts - 1;
        OP_LAST:   return k != 0;
        default:   return 1;
      endcase
    endfunction

    function string name();
      return $sformatf("read %0d (QP 0x%02h, PSN 0x%06h, %0d packets)", id, qpi, psn, npkts);
    endfunction
  endclass

  // AN ACCEPTED PACKET ON ITS WAY TO THE HOST
  class packet_c;
    read_c       rd;
    int          k;
    bit [7:0]    qpi;
    bit [23:0]   psn;
    bit [31:0]   nonce;
    bit [63:0]   base;
    int          nbytes;
    bit          optional;
    bit [4095:0] seen;
    int          count;
    longint      header_cycle;
    longint      first_cycle;

    function new();
      rd = null;
      k = 0;
      qpi = 0;
      psn = 0;
      nonce = 0;
      base = 0;
      nbytes = 0;
      optional = 0;
      seen = '0;
      count = 0;
      header_cycle = 0;
      first_cycle = -1;
    endfunction
  endclass

  // A REISSUE REQUEST
  class retry_c;
    bit [7:0]  qpi;
    bit [23:0] psn;
    int        npkts;
    bit [63:0] remote_addr;
    bit [31:0] rkey;
    bit [31:0] length;
    bit        optional;
    bit        timer;
    longint    cycle;
    longint    offered;
    longint    flush_cycle;
    read_c     rd;
    bit        doubt;      // its check may find the count at the limit
    longint    risen;      // first offered

    function new();
      offered = 0;
      flush_cycle = -1;
      rd = null;
      doubt = 0;
      risen = -1;
      qpi = 0;
      psn = 0;
      npkts = 0;
      remote_addr = 0;
      rkey = 0;
      length = 0;
      optional = 0;
      timer = 0;
      cycle = 0;
    endfunction

    function string text();
      return $sformatf("QP 0x%02h PSN 0x%06h x%0d remote 0x%016h rkey 0x%08h length %0d",
                       qpi, psn, npkts, remote_addr, rkey, length);
    endfunction
  endclass

  // QP CONTEXT
  class qp_c;
    bit        open;
    int        pmtu;
    bit [23:0] expected;
    longint    made[$];        // checks of the timer requests sent since OPEN
    longint    clears[$];      // clears by accepted packets and OPEN
    longint    maybe_clears[$];
    packet_c   doubtful[$];    // accepted unless a queued request closed the QP
    longint    open_cycle;
    read_c     reads[$];
    read_c     slice[$];
    read_c     ghosts[$];
    read_c     history[$];
    longint    accepts[$];
    read_c     ack_order[$];
    retry_c    gaps[$];
    longint    event_cycle;
    bit        event_was_open;
    longint    last_accept_cycle;
    longint    busy_cycle;
    longint    last_timer_cycle;
    longint    last_header_cycle;

    function new();
      clear();
    endfunction

    function void clear();
      open = 0;
      pmtu = 256;
      expected = 0;
      made.delete();
      clears.delete();
      maybe_clears.delete();
      doubtful.delete();
      open_cycle = -1000000;
      reads.delete();
      slice.delete();
      ghosts.delete();
      history.delete();
      accepts.delete();
      ack_order.delete();
      gaps.delete();
      event_cycle = -1000000;
      event_was_open = 0;
      last_accept_cycle = -1000000;
      busy_cycle = -1000000;
      last_timer_cycle = -1000000;
      last_header_cycle = -1000000;
    endfunction

    function void leave(read_c r);
      ghosts.push_back(r);
      history.push_back(r);
      if (history.size() > 32) void'(history.pop_front());
    endfunction

    // The last accepted packet at or before a cycle
    function longint accept_before(longint limit);
      for (int i = accepts.size() - 1; i >= 0; i--)
        if (accepts[i] <= limit) return accepts[i];
      return -1000000;
    endfunction
  endclass

  // REFERENCE MODEL
  class model_c;
    int          slices;
    int          retry_limit;
    int          timer_tick;
    qp_c         qps[256];
    packet_c     hwq[$];

    longint      count_min[6];
    longint      count_max[6];
    longint      headers;
    longint      reissued;
    longint      completed;

    // host-write receiver and host memory; neither is reset with the engine
    bit          rx_in_burst;
    bit          rx_reset_seen;
    read_c       rx_read;
    int          rx_last_k;
    packet_c     rx_touched[$];
    bit [63:0]   rx_lines[$];
    bit [1023:0] rx_data[$];
    bit [127:0]  rx_keep[$];
    bit [1023:0] image_data[bit [63:0]];
    bit [127:0]  image_mask[bit [63:0]];
    bit          check_image;

    bit          failed;
    string       failure;
    retry_c      retry_log[$];
    longint      latency_max;
    longint      latency_last;
    longint      hw_beats;
    longint      closures;
    longint      retry_idle_cycle;
    longint      retry_stall_cycle;
    longint      retry_rise_cycle;
    int          pool_busy;
    read_c       held_read;
    longint      offer_stall_cycle;
    bit          ahead;

    function new(int slice_count);
      slices = slice_count;
      retry_limit = 7;
      timer_tick = 1024;
      foreach (qps[i]) qps[i] = new();
      failed = 0;
      failure = "";
      rx_in_burst = 0;
      rx_reset_seen = 1;
      rx_read = null;
      rx_last_k = 0;
      check_image = 1;
      latency_max = 0;
      latency_last = -1;
      hw_beats = 0;
      closures = 0;
      retry_idle_cycle = 0;
      retry_stall_cycle = -1000000;
      retry_rise_cycle = 0;
      pool_busy = 0;
      held_read = null;
      offer_stall_cycle = -1000000;
      ahead = 0;
      reset_counts();
    endfunction

    function void fail(string s);
      if (!failed) begin
        failed = 1;
        failure = s;
      end
    endfunction

    function void reset_counts();
      foreach (count_min[i]) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
      headers = 0;
      reissued = 0;
      completed = 0;
    endfunction

    // CORE RESET
    // Everything the engine held is dropped. The receiver only learns that a
    // burst may be cut short.
    function void core_reset();
      foreach (qps[i]) qps[i].clear();
      hwq.delete();
      retry_log.delete();
      retry_limit = 7;
      timer_tick = 1024;
      rx_reset_seen = 1;
      pool_busy = 0;
      held_read = null;
      ahead = 0;
      reset_counts();
    endfunction

    // REGISTRATION
    function void open_qp(bit [7:0] qpi, bit [23:0] psn, int pmtu_code, longint cycle);
      qp_c q;
      q = qps[qpi];
      check_not_held("OPEN", cycle);
      // reads that a close marked a moment ago may meet this OPEN first
      foreach (q.reads[i])
        if (!q.reads[i].cq_taken && q.reads[i].flush_cycle >= 0 && cycle - q.reads[i].flush_cycle < RACE_CYCLES)
          q.reads[i].status_allowed[STATUS_FLUSHED] = 1;
      q.event_cycle = cycle;
      q.event_was_open = q.open;
      flush_reads(q, STATUS_FLUSHED, cycle);
      foreach (q.gaps[i]) begin
        q.gaps[i].optional = 1;
        if (q.gaps[i].flush_cycle < 0) q.gaps[i].flush_cycle = cycle;
      end
      if (int'(qpi[7:6]) >= slices) begin
        q.open = 0;
        return;
      end
      q.open = 1;
      q.pmtu = 128 << pmtu_code;
      q.expected = psn;
      q.made.delete();
      q.clears.delete();
      q.maybe_clears.delete();
      q.doubtful.delete();
      q.clears.push_back(cycle);
      q.open_cycle = cycle;
    endfunction

    function void register_read(read_c r, longint cycle);
      qp_c q;
      int  used;
      q = qps[r.qpi];
      check_not_held($sformatf("READ %s", r.name()), cycle);
      r.taken_cycle = cycle;

      // every READ on a built slice takes a pool entry and a read entry
      if (int'(r.qpi[7:6]) < slices) begin
        if (pool_busy >= POOL_ENTRIES && !take_ahead(cycle))
          fail($sformatf("%s taken while all %0d pool entries are in use", r.name(), POOL_ENTRIES));
        pool_busy++;
        r.holds_entry = 1;
        used = 0;
        foreach (q.reads[i])
          if (q.reads[i].holds_entry && !q.reads[i].entry_freed) used++;
        if (used >= READ_ENTRIES) begin
          r.held = 1;
          held_read = r;
        end
      end
      q.reads.push_back(r);
      if (int'(r.qpi[7:6]) >= slices || !q.open) begin
        r.refused = 1;
        r.status_allowed = 4'b1000;
        return;
      end
      if (r.pmtu != q.pmtu) fail($sformatf("bench: %s built for PMTU %0d on a QP of PMTU %0d", r.name(), r.pmtu, q.pmtu));
      r.live = 1;
      r.status_allowed = 4'b0001;
      if (q.slice.size() == 0) q.busy_cycle = cycle;
      q.slice.push_back(r);
      q.ack_order.push_back(r);
    endfunction

    // While a READ waits for a read entry of its QP, req_ready stays low.
    function void check_not_held(string what, longint cycle);
      if (held_read == null) return;
      if (held_read.free_cycle >= 0 || held_read.cq_seen || take_ahead(cycle)) begin
        held_read = null;
        return;
      end
      fail($sformatf("%s taken while %s waits for a read entry", what, held_read.name()));
    endfunction

    // While cq_ or ack_ holds an offer that is not taken, the engine may free
    // the entries of one more finished read, which is then the next read
    // offered. Its entry counts as held here until that offer.
    function bit take_ahead(longint cycle);
      if (ahead || cycle - offer_stall_cycle > 2) return 0;
      ahead = 1;
      return 1;
    endfunction

    // A finished read gives back its pool entry and read entry when its
    // completion or acknowledgment is first offered. A READ held for a read
    // entry of that QP may enter its row from then on.
    function void release_entry(read_c r, longint cycle);
      qp_c q;
      if (!r.holds_entry || r.entry_freed) return;
      ahead = 0;
      r.entry_freed = 1;
      pool_busy--;
      q = qps[r.qpi];
      foreach (q.reads[i])
        if (q.reads[i].held && q.reads[i].free_cycle < 0) begin
          q.reads[i].free_cycle = cycle;
          break;
        end
    endfunction

    // RETRY LIMIT
    function void close_qp(qp_c q, longint cycle);
      closures++;
      q.event_cycle = cycle;
      q.event_was_open = q.open;
      q.open = 0;
      flush_reads(q, STATUS_LIMIT, cycle);
      foreach (q.gaps[i])
        if (q.gaps[i].risen < 0) begin
          q.gaps[i].optional = 1;
          if (q.gaps[i].flush_cycle < 0) q.gaps[i].flush_cycle = cycle;
        end
      q.doubtful.delete();
    endfunction

    // Every read still in the slice finishes with the flush status. A read
    // that was complete, with every earlier read able to finish, may have
    // finished as done just before; the completion check then holds its
    // data to the race window.
    function void flush_reads(qp_c q, int status, longint cycle);
      bit could_finish;
      could_finish = 1;
      foreach (q.reads[i]) begin
        read_c r;
        r = q.reads[i];
        if (r.refused || r.cq_taken || !r.live) continue;
        if (could_finish && r.complete()) r.status_allowed = 4'(1 << status) | 4'b0001;
        else begin
          r.status_allowed = 4'(1 << status);
          could_finish = 0;
        end
        r.flush_cycle = cycle;
      end
      foreach (q.slice[i]) begin
        read_c r;
        r = q.slice[i];
        r.live = 0;
        r.gone_cycle = cycle;
        q.leave(r);
      end
      q.slice.delete();
    endfunction

    // CLASSIFICATION
    function bit [5:0] class_in(bit open, read_c r, bit [23:0] psn, bit [1:0] opcode, bit error);
      int k;
      if (!open) return 6'(1 << CLASS_REFUSED);
      if (error) return 6'(1 << CLASS_ERROR);
      if (r == null) return 6'(1 << CLASS_STRAY);
      k = r.offset(psn);
      if (!r.opcode_fits(k, opcode)) return 6'(1 << CLASS_ERROR);
      if (r.window[k]) return 6'(1 << CLASS_DUPLICATE);
      if (r.maybe[k]) return 6'((1 << CLASS_DUPLICATE) | (1 << CLASS_ACCEPTED));
      return 6'(1 << CLASS_ACCEPTED);
    endfunction

    function read_c find(ref read_c list[$], input bit [23:0] psn);
      foreach (list[i])
        if (list[i].offset(psn) >= 0) return list[i];
      return null;
    endfunction

    function void expire_ghosts(qp_c q, longint cycle);
      while (q.ghosts.size() > 0) begin
        if (cycle - q.ghosts[0].gone_cycle < RACE_CYCLES) break;
        void'(q.ghosts.pop_front());
      end
    endfunction

    // Returns the classes that the header may take. The bench passes the
    // nonce of the data that it sent, which placement must carry.
    function bit [5:0] header(bit [7:0] qpi, bit [23:0] psn, bit [1:0] opcode, bit error,
                              int nbytes, bit [31:0] nonce, longint cycle);
      qp_c       q;
      read_c     r;
      read_c     target;
      bit [5:0]  set;
      bit [5:0]  alt;
      bit        unsure;
      bit        doubt;
      q = qps[qpi];
      headers++;
      latency_last = -1;
      q.last_header_cycle = cycle;
      expire_ghosts(q, cycle);
      if (int'(qpi[7:6]) >= slices) begin
        count(6'(1 << CLASS_REFUSED));
        return 6'(1 << CLASS_REFUSED);
      end

      r = find(q.slice, psn);
      unsure = 0;
      if (r != null) begin
        if (r.held && r.free_cycle < 0) r = null;
        else if (r.held) unsure = cycle - r.free_cycle < ROW_CYCLES;
        else if (cycle - r.taken_cycle < ROW_CYCLES)
          fail($sformatf("bench: header PSN 0x%06h sent %0d cycles after its registration", psn, cycle - r.taken_cycle));
      end
      set = class_in(q.open, r, psn, opcode, error);
      target = set[CLASS_ACCEPTED] ? r : null;

      // a held READ that has just found its read entry may not be in its row yet
      if (unsure) set |= class_in(q.open, null, psn, opcode, error);

      // a finished read may have left the slice already
      if (r != null) if (r.complete() && r.bytes_taken == longint'(r.length))
        set |= 6'((1 << CLASS_STRAY) | (1 << CLASS_STALE));

      // reads that left the slice a moment ago
      foreach (q.ghosts[i]) begin
        if (q.ghosts[i].offset(psn) >= 0) begin
          alt = class_in(1'b1, q.ghosts[i], psn, opcode, error);
          if (alt[CLASS_ACCEPTED] && target == null) target = q.ghosts[i];
          set |= alt | 6'(1 << CLASS_STALE);
        end
      end
      // a read registered after the OPEN or close exists only after it
      if (cycle - q.event_cycle < RACE_CYCLES) begin
        bit later;
        later = 0;
        if (r != null) later = r.taken_cycle > q.event_cycle;
        if (!later) set |= class_in(q.event_was_open, null, psn, opcode, error);
      end

      // a queued request that meets the retry limit may close the QP first
      doubt = 0;
      if (q.open && close_possible(q, cycle)) begin
        doubt = set == 6'(1 << CLASS_ACCEPTED);
        set |= 6'(1 << CLASS_REFUSED);
      end

      if (set == 6'(1 << CLASS_ACCEPTED))
        accept(q, r, psn, nbytes, nonce, cycle, 0, 0);
      else if (set[CLASS_ACCEPTED] && target != null)
        accept(q, target, psn, nbytes, nonce, cycle, 1, doubt);
      count(set);
      return set;
    endfunction

    function void count(bit [5:0] set);
      for (int c = 0; c < 6; c++) begin
        if (set == 6'(1 << c)) count_min[c]++;
        if (set[c]) count_max[c]++;
      end
    endfunction

    function void accept(qp_c q, read_c r, bit [23:0] psn, int nbytes, bit [31:0] nonce,
                         longint cycle, bit optional, bit doubt);
      packet_c p;
      int      k;
      int      d;
      k = r.offset(psn);
      if (nbytes != r.packet_bytes(k))
        fail($sformatf("bench: packet PSN 0x%06h carries %0d bytes, %s wants %0d", psn, nbytes, r.name(), r.packet_bytes(k)));
      p = new();
      p.rd = r;
      p.k = k;
      p.qpi = r.qpi;
      p.psn = psn;
      p.nonce = nonce;
      p.base = r.host_addr + 64'(k * r.pmtu);
      p.nbytes = nbytes;
      p.optional = optional;
      p.header_cycle = cycle;
      hwq.push_back(p);
      r.packet_nonce[k] = nonce;
      if (optional) begin
        r.maybe[k] = 1;
        if (!doubt) return;
        q.doubtful.push_back(p);
        q.maybe_clears.push_back(cycle + CLEAR_CYCLES);
        if (q.maybe_clears.size() > 64) void'(q.maybe_clears.pop_front());
      end else begin
        r.window[k] = 1;
        r.accept_cycle[k] = cycle;
        r.bytes_due += longint'(nbytes);
        note_accept(q, cycle);
      end

      // gap and expected PSN
      d = psn_diff(psn, q.expected);
      if (d > 0) begin
        int e;
        int first;
        e = r.offset(q.expected);
        first = (e >= 0 && e < k) ? e : 0;
        if (k - first > 0) gap(q, r, first, k - first, cycle, optional);
      end
      if (d >= 0) q.expected = psn + 24'd1;
    endfunction

    function void note_accept(qp_c q, longint cycle);
      int at;
      if (cycle > q.last_accept_cycle) q.last_accept_cycle = cycle;
      at = q.accepts.size();
      while (at > 0 && q.accepts[at - 1] > cycle) at--;
      q.accepts.insert(at, cycle);
      if (q.accepts.size() > 256) void'(q.accepts.pop_front());
      q.clears.push_back(cycle + CLEAR_CYCLES);
      if (q.clears.size() > 64) void'(q.clears.pop_front());
    endfunction

    // RETRY COUNT
    // The count holds the timer requests checked since the QP's last accepted
    // packet or OPEN. The low count takes every clear as early as it may
    // come, the high count only the clears that surely came.
    function int count_low(qp_c q, longint check);
      longint last;
      int     n;
      last = -1000000;
      foreach (q.clears[i]) if (q.clears[i] <= check + COUNT_SLACK && q.clears[i] > last) last = q.clears[i];
      foreach (q.maybe_clears[i]) if (q.maybe_clears[i] <= check + COUNT_SLACK && q.maybe_clears[i] > last) last = q.maybe_clears[i];
      n = 0;
      foreach (q.made[i]) if (q.made[i] < check && q.made[i] > last + COUNT_SLACK) n++;
      return n;
    endfunction

    function int count_high(qp_c q, longint check);
      longint last;
      int     n;
      last = -1000000;
      foreach (q.clears[i]) if (q.clears[i] < check - COUNT_SLACK && q.clears[i] > last) last = q.clears[i];
      n = 0;
      foreach (q.made[i]) if (q.made[i] < check && q.made[i] >= last - COUNT_SLACK) n++;
      return n;
    endfunction

    // A request is dropped when it is made if its read has finished, or has
    // every packet accepted and its last byte taken on hw_.
    function bit may_drop(retry_c g);
      if (g.rd == null || g.risen >= 0) return 0;
      return g.rd.cq_seen || (g.rd.complete() && g.rd.data_cycle >= 0);
    endfunction

    function bit must_drop(retry_c g, longint offered);
      if (g.rd == null) return 0;
      return g.rd.complete() && g.rd.data_cycle >= 0 && offered > g.rd.data_cycle + DONE_CYCLES;
    endfunction

    // A gap request is held to the limit only at a limit of zero, where it
    // closes the QP instead of being sent, at any time until it is offered.
    function bit close_possible(qp_c q, longint cycle);
      foreach (q.gaps[i])
        if (q.gaps[i].doubt && q.gaps[i].risen < 0 && cycle >= q.gaps[i].cycle && !may_drop(q.gaps[i])) return 1;
      return 0;
    endfunction

    // Called in the cycle in which a request is first offered. Its check
    // came just before, with the QP open, so the packets classified before
    // that check were accepted.
    function void request_offered(bit [7:0] qpi, bit [23:0] psn, int npkts, longint cycle);
      qp_c q;
      q = qps[qpi];
      foreach (q.gaps[i])
        if (q.gaps[i].risen < 0 && q.gaps[i].psn == psn && q.gaps[i].npkts == npkts) begin
          q.gaps[i].risen = cycle;
          break;
        end
      for (int i = q.doubtful.size() - 1; i >= 0; i--) begin
        packet_c p;
        p = q.doubtful[i];
        if (p.header_cycle + CLEAR_CYCLES + COUNT_SLACK < cycle - 1) begin
          p.rd.window[p.k] = 1;
          p.rd.maybe[p.k] = 0;
          p.rd.accept_cycle[p.k] = p.header_cycle;
          if (p.optional) begin
            p.optional = 0;
            p.rd.bytes_due += longint'(p.nbytes);
          end
          note_accept(q, p.header_cycle);
          q.doubtful.delete(i);
        end
      end
    endfunction

    function void gap(qp_c q, read_c r, int first, int n, longint cycle, bit optional);
      retry_c g;
      g = new();
      g.rd = r;
      g.optional = optional;
      g.doubt = retry_limit == 0;
      g.qpi = r.qpi;
      g.psn = r.psn_of(first);
      g.npkts = n;
      g.remote_addr = r.remote_addr + 64'(first * r.pmtu);
      g.rkey = r.rkey;
      g.length = 32'(n * r.pmtu);
      g.cycle = cycle;
      q.gaps.push_back(g);
    endfunction

    // HOST WRITE
    function void hw_beat(bit [63:0] line, bit [31:0] lkey, bit first, bit last,
                          bit [1023:0] data, bit [127:0] keep, longint cycle);
      int      deepest;
      int      touched[$];
      hw_beats++;
      if (line[6:0] != 0) fail($sformatf("host write line address 0x%016h is not 128-byte aligned", line));

      // burst framing, as a receiver that the engine's reset does not reach
      if (first) begin
        if (rx_in_burst && !rx_reset_seen)
          fail($sformatf("host write burst starts at 0x%016h before the previous one ended", line));
        rx_lines.delete();
        rx_data.delete();
        rx_keep.delete();
        rx_touched.delete();
        rx_in_burst = 1;
        rx_read = null;
        rx_reset_seen = 0;
      end else if (!rx_in_burst || rx_reset_seen) begin
        fail($sformatf("host write beat at 0x%016h without the first-beat bit %s", line,
                       rx_reset_seen ? "after a core reset" : "outside a burst"));
        return;
      end
      rx_lines.push_back(line);
      rx_data.push_back(data);
      rx_keep.push_back(keep);

      deepest = -1;
      for (int i = 0; i < 128; i++) begin
        if (keep[i]) begin
          bit [63:0] addr;
          int        j;
          int        found;
          addr = line + 64'(i);
          found = -1;
          for (j = 0; j < hwq.size() && j < 64; j++) begin
            if (addr - hwq[j].base < 64'(hwq[j].nbytes)) begin
              found = j;
              break;
            end
          end
          if (found < 0) begin
            fail($sformatf("host write of byte 0x%016h that no accepted packet owns", addr));
            return;
          end else begin
            packet_c p;
            int      offset;
            p = hwq[found];
            offset = int'(addr - p.base);
            if (p.seen[offset]) begin
              fail($sformatf("host byte 0x%016h written twice (%s, packet %0d)", addr, p.rd.name(), p.k));
              return;
            end
            if (data[8*i +: 8] != payload_byte(p.qpi, p.psn, p.nonce, offset)) begin
              fail($sformatf("host byte 0x%016h is 0x%02h, expected 0x%02h (%s, packet %0d, offset %0d)",
                             addr, data[8*i +: 8], payload_byte(p.qpi, p.psn, p.nonce, offset), p.rd.name(), p.k, offset));
              return;
            end
            if (lkey != p.rd.lkey) begin
              fail($sformatf("host write of %s carries lkey 0x%08h, expected 0x%08h", p.rd.name(), lkey, p.rd.lkey));
              return;
            end
            if (p.rd.cq_seen) begin
              fail($sformatf("host write of %s after its completion was offered", p.rd.name()));
              return;
            end
            if (p.count == 0) begin
              // a burst holds whole packets of one read, in host order
              if (rx_read == null) begin
                rx_read = p.rd;
                rx_last_k = p.k;
              end else if (rx_read != p.rd || p.k != rx_last_k + 1) begin
                fail($sformatf("one burst holds %s packet %0d after %s packet %0d",
                               p.rd.name(), p.k, rx_read.name(), rx_last_k));
                return;
              end
              rx_last_k = p.k;
              rx_touched.push_back(p);
              p.first_cycle = cycle;
              latency_last = cycle - p.header_cycle;
              if (latency_last > latency_max) latency_max = latency_last;
              if (p.optional) begin
                p.optional = 0;
                p.rd.bytes_due += longint'(p.nbytes);
              end
            end else if (!last_touched(p)) begin
              fail($sformatf("%s packet %0d continues in another burst", p.rd.name(), p.k));
              return;
            end
            p.seen[offset] = 1;
            p.count++;
            p.rd.bytes_taken++;
            if (p.rd.bytes_taken == longint'(p.rd.length)) p.rd.data_cycle = cycle;
            if (found > deepest) deepest = found;
          end
        end
      end

      // accepted order: everything ahead of the deepest packet touched is
      // finished, or was a race packet that was never accepted
      for (int j = 0; j < deepest; j++) begin
        if (hwq[j].count != hwq[j].nbytes && !(hwq[j].optional && hwq[j].count == 0)) begin
          fail($sformatf("host write of %s packet %0d before %s packet %0d had left",
                         hwq[deepest].rd.name(), hwq[deepest].k, hwq[j].rd.name(), hwq[j].k));
          return;
        end
      end
      for (int j = deepest - 1; j >= 0; j--) begin
        if (hwq[j].count == 0) begin
          hwq[j].rd.maybe[hwq[j].k] = 0;
          hwq.delete(j);
        end
      end
      while (hwq.size() > 0) begin
        if (hwq[0].count != hwq[0].nbytes) break;
        void'(hwq.pop_front());
      end

      if (last) begin
        foreach (rx_touched[j])
          if (rx_touched[j].count != rx_touched[j].nbytes) begin
            fail($sformatf("burst ends inside %s packet %0d", rx_touched[j].rd.name(), rx_touched[j].k));
            return;
          end
        foreach (rx_lines[j]) begin
          bit [63:0] n;
          n = rx_lines[j] >> 7;
          if (!image_mask.exists(n)) begin
            image_mask[n] = '0;
            image_data[n] = '0;
          end
          for (int b = 0; b < 128; b++)
            if (rx_keep[j][b]) image_data[n][8*b +: 8] = rx_data[j][8*b +: 8];
          image_mask[n] |= rx_keep[j];
        end
        rx_in_burst = 0;
        rx_read = null;
        rx_touched.delete();
      end
    endfunction

    function bit last_touched(packet_c p);
      if (rx_touched.size() == 0) return 0;
      return rx_touched[rx_touched.size() - 1] == p;
    endfunction

    // Host memory of a read that finished as done, checked line by line
    function void check_buffer(read_c r);
      bit [63:0] first_line;
      bit [63:0] last_line;
      if (!check_image) return;
      first_line = r.host_addr >> 7;
      last_line = (r.host_addr + 64'(r.length) - 64'd1) >> 7;
      for (bit [63:0] n = first_line; n <= last_line; n++) begin
        for (int b = 0; b < 128; b++) begin
          bit [63:0] addr;
          bit [63:0] rel;
          addr = (n << 7) + 64'(b);
          rel = addr - r.host_addr;
          if (rel < 64'(r.length)) begin
            int k;
            int off;
            k = int'(rel) / r.pmtu;
            off = int'(rel) % r.pmtu;
            if (!image_mask.exists(n) || !image_mask[n][b]) begin
              fail($sformatf("host memory 0x%016h of %s never written", addr, r.name()));
              return;
            end
            if (image_data[n][8*b +: 8] != payload_byte(r.qpi, r.psn_of(k), r.packet_nonce[k], off)) begin
              fail($sformatf("host memory 0x%016h of %s holds 0x%02h", addr, r.name(), image_data[n][8*b +: 8]));
              return;
            end
          end
        end
      end
      for (bit [63:0] n = first_line; n <= last_line; n++) begin
        image_mask.delete(n);
        image_data.delete(n);
      end
    endfunction

    // COMPLETIONS
    // Called in every cycle in which cq_valid is high, before that edge's
    // host-write beat, so a completion offered with its last beat is early.
    function void cq_offer(bit [7:0] qpi, bit [23:0] psn, bit [31:0] length, int status, bit last,
                           bit taken, longint cycle);
      qp_c   q;
      read_c r;
      q = qps[qpi];
      if (q.reads.size() == 0) begin
        fail($sformatf("completion QP 0x%02h PSN 0x%06h with no read registered", qpi, psn));
        return;
      end
      r = q.reads[0];
      if (r.psn != psn || r.length != length || r.last != last) begin
        fail($sformatf("completion QP 0x%02h PSN 0x%06h length %0d last %0d, expected %s length %0d last %0d",
                       qpi, psn, length, last, r.name(), r.length, r.last));
        return;
      end

      release_entry(r, cycle);
      if (r.offer_cycle < 0) r.offer_cycle = cycle;

      // an unforeseen retry limit comes from a queued request of doubt or
      // from a timer expiry at the limit
      if (status == STATUS_LIMIT && !r.status_allowed[STATUS_LIMIT] && r.live && q.open) begin
        if (close_possible(q, cycle)) close_qp(q, cycle);
        else timer_close(q, r, cycle);
      end
      if (!r.status_allowed[status]) begin
        fail($sformatf("completion of %s with status %s", r.name(), status_name(status)));
        return;
      end
      if (r.acked && status != STATUS_DONE) begin
        fail($sformatf("completion of %s with status %s after its acknowledgment", r.name(), status_name(status)));
        return;
      end
      if (status == STATUS_DONE && r.flush_cycle >= 0 && !r.acked &&
          (r.data_cycle < 0 || r.data_cycle > r.flush_cycle + RACE_CYCLES)) begin
        fail($sformatf("completion of %s as done although it was still waiting for its data when its QP was flushed or closed", r.name()));
        return;
      end
      if (status == STATUS_DONE && r.bytes_taken != longint'(r.length)) begin
        fail($sformatf("completion of %s offered with %0d of %0d bytes written", r.name(), r.bytes_taken, r.length));
        return;
      end
      if ((status == STATUS_LIMIT || status == STATUS_FLUSHED) && r.bytes_taken < r.bytes_due) begin
        fail($sformatf("%s completion of %s offered with %0d of its %0d accepted bytes written",
                       status_name(status), r.name(), r.bytes_taken, r.bytes_due));
        return;
      end
      r.cq_seen = 1;
      if (taken) begin
        void'(q.reads.pop_front());
        r.cq_taken = 1;
        r.cq_status = status;
        r.cq_cycle = cycle;
        r.status_allowed = 4'(1 << status);
        completed++;
        if (status == STATUS_DONE) check_buffer(r);
        if (status != STATUS_DONE) begin
          foreach (q.ack_order[i])
            if (q.ack_order[i] == r) begin
              q.ack_order.delete(i);
              break;
            end
        end
        if (status != STATUS_DONE || r.acked) retire(q, r, cycle);
      end
    endfunction

    function void timer_close(qp_c q, read_c r, longint cycle);
      bit missing;
      missing = 0;
      foreach (q.slice[i])
        if (!q.slice[i].complete()) missing = 1;
      if (count_high(q, cycle) < retry_limit || !missing) begin
        fail($sformatf("QP 0x%02h closed by the retry limit with %0d of %0d reissues counted since its last accepted packet",
                       r.qpi, count_high(q, cycle), retry_limit));
        return;
      end
      if (cycle < q.last_accept_cycle + 2 * timer_tick) begin
        fail($sformatf("QP 0x%02h closed by its timer %0d cycles after an accepted packet", r.qpi, cycle - q.last_accept_cycle));
        return;
      end
      close_qp(q, cycle);
    endfunction

    function void retire(qp_c q, read_c r, longint cycle);
      foreach (q.slice[i]) begin
        if (q.slice[i] == r) begin
          q.slice.delete(i);
          r.live = 0;
          r.gone_cycle = cycle;
          q.leave(r);
          break;
        end
      end
    endfunction

    // ACKNOWLEDGMENTS
    function void ack_offer(bit [7:0] qpi, bit [23:0] psn, bit taken, longint cycle);
      qp_c   q;
      int    found;
      read_c r;
      q = qps[qpi];
      found = -1;
      foreach (q.ack_order[i]) begin
        read_c e;
        e = q.ack_order[i];
        if (!e.status_allowed[STATUS_DONE]) continue;
        if (e.last_psn() == psn) begin
          found = i;
          break;
        end
        // only a read that may still finish otherwise can be passed over
        if (e.status_allowed == 4'b0001) begin
          fail($sformatf("acknowledgment QP 0x%02h PSN 0x%06h while %s waits for its own", qpi, psn, e.name()));
          return;
        end
      end
      if (found < 0) begin
        fail($sformatf("acknowledgment QP 0x%02h PSN 0x%06h matches no finished read", qpi, psn));
        return;
      end
      r = q.ack_order[found];
      release_entry(r, cycle);
      if (r.ack_offer_cycle < 0) r.ack_offer_cycle = cycle;
      if (r.bytes_taken != longint'(r.length)) begin
        fail($sformatf("acknowledgment of %s offered with %0d of %0d bytes written", r.name(), r.bytes_taken, r.length));
        return;
      end
      if (r.cq_taken && r.cq_status != STATUS_DONE) begin
        fail($sformatf("acknowledgment of %s, which completed as %s", r.name(), status_name(r.cq_status)));
        return;
      end
      if (taken) begin
        for (int i = 0; i < found; i++)
          q.ack_order[i].status_allowed[STATUS_DONE] = 0;
        for (int i = 0; i <= found; i++) void'(q.ack_order.pop_front());
        r.acked = 1;
        r.status_allowed = 4'b0001;
        if (r.cq_taken) retire(q, r, cycle);
      end
    endfunction

    // REISSUES
    function void retry_taken(bit [7:0] qpi, bit [23:0] psn, int npkts, bit [63:0] remote,
                              bit [31:0] rkey, bit [31:0] length, longint cycle);
      qp_c    q;
      retry_c t;
      q = qps[qpi];
      reissued++;
      t = new();
      t.qpi = qpi;
      t.psn = psn;
      t.npkts = npkts;
      t.remote_addr = remote;
      t.rkey = rkey;
      t.length = length;
      t.cycle = cycle;
      t.offered = retry_rise_cycle;

      while (q.gaps.size() > 0) begin
        retry_c g;
        g = q.gaps[0];
        if (g.psn == psn && g.npkts == npkts && g.remote_addr == remote && g.rkey == rkey && g.length == length) begin
          // a request for a read that OPEN flushed is dropped unless it was already on the port
          if (g.flush_cycle >= 0 && retry_rise_cycle > g.flush_cycle + RACE_CYCLES)
            fail($sformatf("reissue %s offered from cycle %0d for a read that OPEN flushed or the retry limit closed at %0d",
                           t.text(), retry_rise_cycle, g.flush_cycle));
          if (must_drop(g, retry_rise_cycle))
            fail($sformatf("reissue %s offered from cycle %0d for %s, whose last byte hw_ took at %0d",
                           t.text(), retry_rise_cycle, g.rd.name(), g.rd.data_cycle));
          if (retry_limit == 0) check_limit(q, t);
          void'(q.gaps.pop_front());
          retry_log.push_back(t);
          return;
        end
        if (!g.optional && !may_drop(g)) break;
        void'(q.gaps.pop_front());
      end

      if (timer_retry(q, t, cycle)) begin
        t.timer = 1;
        q.last_timer_cycle = (cycle - retry_stall_cycle > 4 * timer_tick + 64) ? retry_idle_cycle - PROBE_CYCLES : -1000000;
        check_limit(q, t);
        if (t.offered - q.open_cycle >= OPEN_CHECK_CYCLES) begin
          q.made.push_back(t.offered - 1);
          if (q.made.size() > 64) void'(q.made.pop_front());
        end
        retry_log.push_back(t);
        return;
      end
      if (!failed) begin
        if (q.gaps.size() > 0 && q.gaps[0].doubt)
          fail($sformatf("reissue %s, while the earlier request %s, which could meet the retry limit, was neither sent nor followed by the close",
                         t.text(), q.gaps[0].text()));
        else if (q.gaps.size() > 0)
          fail($sformatf("reissue %s, expected %s", t.text(), q.gaps[0].text()));
        else begin
          read_c r;
          read_c list[$];
          list = {q.history, q.slice};
          r = find(list, psn);
          if (r == null) fail($sformatf("reissue %s not expected: no such read", t.text()));
          else fail($sformatf("reissue %s not expected: %s window %016h, since %0d, accepted at %0d, live %0d, left %0d",
                              t.text(), r.name(), r.window, retry_idle_cycle - PROBE_CYCLES,
                              r.accept_cycle[r.offset(psn)], r.live, r.gone_cycle));
        end
      end
    endfunction

    // Every timer request sent, and at a limit of zero every request, must
    // find the count below the limit, even with each clear taken as early as
    // it may come.
    function void check_limit(qp_c q, retry_c t);
      int n;
      if (t.offered - q.open_cycle < OPEN_CHECK_CYCLES) return;
      n = count_low(q, t.offered - 1);
      if (n >= retry_limit)
        fail($sformatf("reissue %s beyond the retry limit of %0d: %0d timer requests were checked since the QP's last accepted packet",
                       t.text(), retry_limit, n));
    endfunction

    // A timer probe asks for the oldest read from its oldest missing packet.
    // Without recent back-pressure on retry_ the probe was made after the
    // port was last empty, less the pipeline, and the request is judged
    // against the windows from then on. After a stall the engine may hold
    // requests anywhere, so only the range itself is judged.
    function bit timer_retry(qp_c q, retry_c t, longint cycle);
      longint since;
      longint earliest;
      bit     timed;
      read_c  r;
      read_c  list[$];
      int     s;
      timed = cycle - retry_stall_cycle > 4 * timer_tick + 64;
      since = timed ? retry_idle_cycle - PROBE_CYCLES : -1000000;
      foreach (q.history[i])
        if (q.history[i].gone_cycle >= since) list.push_back(q.history[i]);
      foreach (q.slice[i]) list.push_back(q.slice[i]);
      r = find(list, t.psn);
      if (r == null) return 0;
      s = r.offset(t.psn);
      if (t.npkts != r.npkts - s || t.remote_addr != r.remote_addr + 64'(s * r.pmtu) ||
          t.rkey != r.rkey || t.length != r.length - 32'(s * r.pmtu)) return 0;

      // packet s was the oldest missing one at some point since then
      for (int k = 0; k < s; k++)
        if (!r.window[k]) return 0;
      if (r.window[s] && r.accept_cycle[s] < since) return 0;

      // no earlier read stood in the way throughout
      foreach (q.slice[i]) begin
        read_c e;
        bit    settled;
        e = q.slice[i];
        if (e == r) break;
        if (e.taken_cycle > r.taken_cycle) break;
        settled = 1;
        for (int k = 0; k < e.npkts; k++)
          if (!e.window[k] || e.accept_cycle[k] >= since) settled = 0;
        if (!e.complete()) return 0;
        if (settled && e.bytes_taken != longint'(e.length)) return 0;
      end

      // the timer ran two ticks at least
      if (r.live && timed) begin
        earliest = q.accept_before(since - 32);
        if (q.busy_cycle <= since && q.busy_cycle > earliest) earliest = q.busy_cycle;
        if (q.last_timer_cycle > earliest) earliest = q.last_timer_cycle;
        earliest += 2 * timer_tick;
        if (cycle < earliest) begin
          fail($sformatf("timer reissue %s only %0d cycles after the timer restarted (tick %0d; last accept %0d, busy %0d, last probe %0d, port idle %0d)",
                         t.text(), cycle - (earliest - 2 * timer_tick), timer_tick, q.accept_before(since),
                         q.busy_cycle, q.last_timer_cycle, retry_idle_cycle));
          return 0;
        end
      end
      return 1;
    endfunction

    // QUIESCENCE
    function bit idle();
      if (hwq.size() > 0) begin
        foreach (hwq[i])
          if (!hwq[i].optional) return 0;
      end
      foreach (qps[i]) begin
        if (qps[i].reads.size() > 0) return 0;
        foreach (qps[i].gaps[j])
          if (!qps[i].gaps[j].optional && !may_drop(qps[i].gaps[j])) return 0;
        foreach (qps[i].ack_order[j])
          if (qps[i].ack_order[j].cq_taken && qps[i].ack_order[j].cq_status == STATUS_DONE) return 0;
      end
      return !rx_in_burst || rx_reset_seen;
    endfunction

    function string pending();
      string s;
      s = "";
      foreach (hwq[i])
        if (!hwq[i].optional) begin
          s = {s, $sformatf(" host write of %s packet %0d (%0d of %0d bytes);", hwq[i].rd.name(), hwq[i].k, hwq[i].count, hwq[i].nbytes)};
          break;
        end
      foreach (qps[i]) begin
        if (qps[i].reads.size() > 0) begin
          read_c r;
          r = qps[i].reads[0];
          s = {s, $sformatf(" completion of %s (window %016h, %0d of %0d bytes out);", r.name(), r.window, r.bytes_taken, r.length)};
        end
        foreach (qps[i].gaps[j])
          if (!qps[i].gaps[j].optional && !may_drop(qps[i].gaps[j])) s = {s, $sformatf(" reissue %s;", qps[i].gaps[j].text())};
        foreach (qps[i].ack_order[j])
          if (qps[i].ack_order[j].cq_taken && qps[i].ack_order[j].cq_status == STATUS_DONE)
            s = {s, $sformatf(" acknowledgment of %s;", qps[i].ack_order[j].name())};
        if (s.len() > 400) break;
      end
      if (rx_in_burst && !rx_reset_seen) s = {s, " open host-write burst;"};
      return s;
    endfunction

    // COUNTERS
    // values holds the registers 0x10 to 0x17 in address order
    function string check_counters(bit [31:0] values[8]);
      longint sum;
      sum = 0;
      for (int c = 0; c < 6; c++) begin
        longint v;
        v = longint'(values[c]);
        sum += v;
        if (v < count_min[c] || v > count_max[c])
          return $sformatf("%s counter reads %0d, expected %0d to %0d", class_name(c), values[c], count_min[c], count_max[c]);
      end
      if (sum != headers)
        return $sformatf("packet counters add up to %0d, %0d headers were taken", sum, headers);
      if (longint'(values[6]) != reissued)
        return $sformatf("REISSUED reads %0d, %0d reissues were taken", values[6], reissued);
      if (longint'(values[7]) != completed)
        return $sformatf("COMPLETED reads %0d, %0d completions were taken", values[7], completed);
      return "";
    endfunction

    function int outstanding(bit [7:0] qpi);
      return qps[qpi].reads.size();
    endfunction

    function int pool_used();
      int n;
      n = 0;
      foreach (qps[i])
        foreach (qps[i].reads[j])
          if (!qps[i].reads[j].cq_taken) n++;
      return n;
    endfunction
  endclass

endpackage
