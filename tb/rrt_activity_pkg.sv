// Estoril-RRT activity counters
`timescale 1ns/1ps

package rrt_activity_pkg;

  // Lane RAM accesses since the bench last cleared them
  int     lane_rams = 0;
  int     other_rams = 0;
  longint lane_reads = 0;
  longint lane_writes = 0;

  // Ring node access fields
  int     ring_nodes = 0;
  longint ring_requests = 0;
  int     ring_errors = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage
