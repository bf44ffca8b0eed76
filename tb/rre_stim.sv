`timescale 1ns/1ps

package rre_stim;
  import rre_ref::*;

  // ONE RESPONSE PACKET TO SEND
  class rsp_packet_c;
    bit [7:0]  qpi;
    bit [23:0] psn;
    bit [1:0]  opcode;
    bit        error;
    int        nbytes;
    bit [31:0] nonce;
    longint    not_before;
    read_c     rd;
    int        k;
    longint    taken_cycle;
    bit [5:0]  classes;
    bit        timed;
    rsp_packet_c after;    // taken delay cycles after that packet at the earliest
    int        delay;

    function new();
      qpi = 0;
      psn = 0;
      opcode = 0;
      error = 0;
      nbytes = 1;
      nonce = 0;
      not_before = 0;
      rd = null;
      k = 0;
      taken_cycle = -1;
      classes = 0;
      timed = 0;
      after = null;
      delay = 0;
    endfunction

    function int beats();
      return (nbytes + 127) / 128;
    endfunction
  endclass

  // ONE REGISTRATION TO SEND
  class req_item_c;
    bit        op;
    bit [7:0]  qpi;
    bit [23:0] psn;
    bit [2:0]  pmtu;
    read_c     rd;
    longint    taken_cycle;
    rsp_packet_c after;    // taken delay cycles after that packet at the earliest
    int        delay;

    function new();
      after = null;
      delay = 0;
      op = 0;
      qpi = 0;
      psn = 0;
      pmtu = 1;
      rd = null;
      taken_cycle = -1;
    endfunction
  endclass

  // ONE RING FRAME AND WHAT MUST COME BACK FOR IT
  class ring_frame_c;
    bit [7:0]  tx[6];
    bit [7:0]  rx[6];
    bit [31:0] data_mask;
    int        ticket;

    function new();
      foreach (tx[i]) begin
        tx[i] = 0;
        rx[i] = 0;
      end
      data_mask = 0;
      ticket = 0;
    endfunction
  endclass

endpackage
