// Ordering records of the testbench

`timescale 1ns/1ps

package rse_tb_check_pkg;

  import rse_ref_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  function automatic bit same_lookup(lookup_t first, lookup_t second);
    if (first.perr != second.perr) return 0;
    if (first.hit != second.hit) return 0;
    if (!first.hit) return 1;
    return first.func == second.func && first.vport == second.vport;
  endfunction

  // A command between its CMD write and the status read that saw it done.
  // Lookups of the keys that it changes may see the old result meanwhile.
  class rse_tb_window;
    int      op;
    longint  start;
    longint  done;
    bit      monotonic;
    bit      relocates;
    lookup_t old_result [key_t];
    bit      seen_new [key_t];

    function new(int command, longint now);
      op = command;
      start = now;
      done = NEVER;
      monotonic = command != OP_CLEAR;
      relocates = command == OP_INSERT || command == OP_DELETE || command == OP_RELOAD;
    endfunction

    function bit open_at(longint cycle);
      return start <= cycle && cycle <= done;
    endfunction
  endclass

  // Values of one core register (MISS_ACTION or a rule) over time. Each
  // write adds a version when its request starts; the version is in force
  // for every header transferred after the write's acknowledge.
  class rse_tb_history;
    bit [31:0] value [$];
    longint    start [$];
    longint    ack [$];
    int        seen;
    longint    seen_gap;

    function new(bit [31:0] first, longint now);
      reset(first, now);
    endfunction

    function void reset(bit [31:0] first, longint now);
      value.delete();
      start.delete();
      ack.delete();
      value.push_back(first);
      start.push_back(now);
      ack.push_back(now);
      seen = 0;
      seen_gap = -1;
    endfunction

    function int add(bit [31:0] next, longint now);
      value.push_back(next);
      start.push_back(now);
      ack.push_back(NEVER);
      return value.size() - 1;
    endfunction

    function void acknowledge(int version, longint now);
      ack[version] = now;
    endfunction

    // A refused write never takes effect.
    function void refuse(int version);
      start[version] = NEVER;
      ack[version] = NEVER;
    endfunction

    function bit [31:0] latest();
      for (int version = value.size() - 1; version > 0; version--)
        if (start[version] != NEVER) return value[version];
      return value[0];
    endfunction

    // Oldest version that a header transferred in a cycle may use
    function int lowest(longint cycle);
      for (int version = value.size() - 1; version > 0; version--)
        if (ack[version] < cycle) return version;
      return 0;
    endfunction

    // Newest version whose request started by a cycle
    function int highest(longint cycle);
      for (int version = value.size() - 1; version > 0; version--)
        if (start[version] <= cycle) return version;
      return 0;
    endfunction
  endclass

endpackage
