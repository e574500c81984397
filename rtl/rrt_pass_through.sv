// Pass-through pipeline
// All 576 bits pass three plain register stages, so that pt_out equals pt_in
// of three core clock edges before, through every reset. The stages take no
// reset: the bus belongs to the packet buffer, which a reset of this block
// does not reset.

module rrt_pass_through (
  input  logic         clk,
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out
);

  logic [511:0] data_stage1;
  logic [511:0] data_stage2;
  logic [511:0] data_stage3;
  logic [63:0]  sideband_stage1;
  logic [63:0]  sideband_stage2;
  logic [63:0]  sideband_stage3;

  always_ff @(posedge clk) begin
    data_stage1     <= pt_in[511:0];
    data_stage2     <= data_stage1;
    data_stage3     <= data_stage2;
    sideband_stage1 <= pt_in[575:512];
    sideband_stage2 <= sideband_stage1;
    sideband_stage3 <= sideband_stage2;
  end

  assign pt_out = {sideband_stage3, data_stage3};

endmodule
