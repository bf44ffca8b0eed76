class unit_packet;
  int               length;
  bit               accept;
  bit [56:0]        line;
  bit [6:0]         rotate;
  bit [31:0]        lkey;
  bit [8:0]         pool;
  bit               completes;
  byte unsigned     data [];

  function new(int length_bytes, bit accepted, bit [6:0] offset);
    length = length_bytes;
    accept = accepted;
    rotate = offset;
    line = {$urandom, $urandom} & 57'h1ff_ffff_ffff_ffff;
    lkey = $urandom;
    pool = 9'($urandom);
    completes = 1'($urandom);
    // Bytes past the end stand for whatever the parser leaves there
    data = new[beats() * 128];
    foreach (data[i]) data[i] = 8'($urandom);
  endfunction

  function int beats();
    return (length + 127) / 128;
  endfunction

  function int lines();
    return accept ? (int'(rotate) + length + 127) / 128 : 0;
  endfunction

  function logic [1023:0] beat_data(int index);
    logic [1023:0] value;
    for (int b = 0; b < 128; b++) value[8 * b +: 8] = data[128 * index + b];
    return value;
  endfunction

  function bit beat_last(int index);
    return index == beats() - 1;
  endfunction

  // Valid bytes of a beat, 0 for a full one
  function logic [6:0] beat_bytes(int index);
    return beat_last(index) ? 7'(length - 128 * index) : 7'd0;
  endfunction

  function logic [127:0] beat_keep(int index);
    int count;
    logic [127:0] keep;
    count = beat_last(index) ? length - 128 * index : 128;
    for (int b = 0; b < 128; b++) keep[b] = b < count;
    return keep;
  endfunction
endclass

class unit_line;
  logic [1023:0] data;
  logic [127:0]  keep;
  logic          last;
  logic [96:0]   user;
  int            packet;
endclass

class unit_done;
  bit       accept;
  bit [8:0] pool;
  bit       completes;
  int       lines_before;     // lines of this and every earlier packet
endclass

// Expected host lines of one packet
function automatic void unit_expect_lines(unit_packet packet, int packet_index, ref unit_line queue [$]);
  for (int m = 0; m < packet.lines(); m++) begin
    unit_line entry;
    entry = new();
    entry.packet = packet_index;
    entry.last = m == packet.lines() - 1;
    entry.user = {m == 0, packet.lkey, 57'(packet.line + 57'(m)), 7'd0};
    for (int p = 0; p < 128; p++) begin
      int j;
      j = 128 * m + p - int'(packet.rotate);
      entry.keep[p] = j >= 0 && j < packet.length;
      entry.data[8 * p +: 8] = entry.keep[p] ? packet.data[j] : 8'h00;
    end
    queue.push_back(entry);
  end
endfunction

// Compares a host-write beat with the next expected line; returns the number of errors
function automatic int unit_check_line(ref unit_line queue [$], input logic [1023:0] data, input logic [127:0] keep,
                                        input logic last, input logic [96:0] user, input int cycle);
  unit_line entry;
  if (queue.size() == 0) begin
    $display("ERROR cycle %0d: host-write beat with none expected (user %h)", cycle, user);
    return 1;
  end
  entry = queue.pop_front();
  if (keep !== entry.keep || last !== entry.last || user !== entry.user) begin
    $display("ERROR cycle %0d: packet %0d line: keep %h last %b user %h, expected keep %h last %b user %h",
             cycle, entry.packet, keep, last, user, entry.keep, entry.last, entry.user);
    return 1;
  end
  for (int p = 0; p < 128; p++) begin
    if (keep[p] && data[8 * p +: 8] !== entry.data[8 * p +: 8]) begin
      $display("ERROR cycle %0d: packet %0d byte %0d is %h, expected %h", cycle, entry.packet, p,
               data[8 * p +: 8], entry.data[8 * p +: 8]);
      return 1;
    end
  end
  return 0;
endfunction
