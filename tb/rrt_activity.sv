// Estoril-RRT activity probes
`timescale 1ns/1ps

// These probes are bound inside the design, which the sign-off bench must not do, so only
// the bench-activity build in tb/bench.mk compiles this file.

// Count the accesses of one RAM macro
// Lane RAMs are told from the cache RAMs by their instance name, which synthesis also keeps.
module rrt_ram_probe (
  input logic clk,
  input logic enable,
  input logic write
);

  import rrt_activity_pkg::*;

  bit lane = 1'b0;

  initial begin
    lane = contains($sformatf("%m"), "gen_lane[");
    if (lane) lane_rams++;
    else other_rams++;
  end

  // Sample at the macro's own clock pin, as its model does
  always @(posedge clk) begin
    if (lane && enable === 1'b1) begin
      if (write === 1'b1) lane_writes++;
      else lane_reads++;
    end
  end

endmodule

// Hold the ring node's access fields while its request is high
// The ring node holds the address, write data and direction stable for the core (Estoril-RRT
// specification, Clocks, resets and modes).
module rrt_ring_hold_check (
  input logic        clk_ring,
  input logic        request,
  input logic        write,
  input logic [7:0]  address,
  input logic [15:0] write_data
);

  import rrt_activity_pkg::*;

  bit          held = 1'b0;
  logic        held_write = 1'b0;
  logic [7:0]  held_address = 8'h0;
  logic [15:0] held_data = 16'h0;

  initial ring_nodes++;

  // Compare the fields before this edge with those before the last one
  always @(posedge clk_ring) begin
    if (held && request === 1'b1 && {write, address, write_data} !== {held_write, held_address, held_data}) begin
      ring_errors++;
      if (ring_errors <= 4)
        $display("BENCH FAIL ring node: %0.3f ns: access fields changed while access_req was high: write %b address 0x%02h data 0x%04h, held write %b address 0x%02h data 0x%04h",
                 $realtime, write, address, write_data, held_write, held_address, held_data);
    end
    if (request === 1'b1 && !held) ring_requests++;
    held = request === 1'b1;
    held_write = write;
    held_address = address;
    held_data = write_data;
  end

endmodule

bind fakeram_256x128 rrt_ram_probe u_activity_probe (
  .clk    (clk),
  .enable (ce_in),
  .write  (we_in)
);

bind rrt_ring_node rrt_ring_hold_check u_hold_check (
  .clk_ring   (clk_ring),
  .request    (access_req),
  .write      (access_write),
  .address    (access_address),
  .write_data (access_write_data)
);
