// Hold buffer count: the good case with a comma missing in hold4's pin list
// Written for the count's own test (tests/hold_count/hold_count.mk).
module hold_count_case (clk_core,
    pt_in,
    s_req_tdata,
    scan_in,
    pt_out);
 input clk_core;
 input [1:0] pt_in;
 input [0:0] s_req_tdata;
 input scan_in;
 output [0:0] pt_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire \u_pass_through.q2 ;

 BUFx2_ASAP7_75t_L hold1 (.A(pt_in[0]),
    .Y(n1));
 BUFx2_ASAP7_75t_L input1 (.A(n1),
    .Y(n2));
 HB4xp67_ASAP7_75t_L hold2 (.A(n2),
    .Y(n3));
 SDFHx1_ASAP7_75t_L \u_pass_through.data_stage1[0]$_DFF_P_  (.CLK(clk_core),
    .D(n3),
    .SE(scan_in),
    .SI(scan_in),
    .QN(n4));
 BUFx2_ASAP7_75t_L hold3 (.A(s_req_tdata[0]),
    .Y(n5));
 SDFHx1_ASAP7_75t_L \u_ingest.u_request_buffer.second_data[0]$_DFF_P_  (.CLK(clk_core),
    .D(n5),
    .SE(scan_in),
    .SI(n4),
    .QN(\u_pass_through.q2 ));
 SDFHx1_ASAP7_75t_L \u_pass_through.data_stage2[0]$_DFF_P_  (.CLK(clk_core),
    .D(n4),
    .SE(scan_in),
    .SI(scan_in),
    .QN(n6));
 HB4xp67_ASAP7_75t_L hold4 (.A(n6)
    .Y(n7));
 INVx1_ASAP7_75t_L _1_ (.A(n7),
    .Y(n8));
 SDFHx1_ASAP7_75t_L \u_pass_through.data_stage3[0]$_DFF_P_  (.CLK(clk_core),
    .D(n8),
    .SE(scan_in),
    .SI(scan_in),
    .QN(pt_out[0]));
 BUFx2_ASAP7_75t_L hold5 (.A(\u_pass_through.q2 ),
    .Y(n9));
 SDFHx1_ASAP7_75t_L flop_b (.CLK(clk_core),
    .D(n11),
    .SE(scan_in),
    .SI(n9),
    .QN(n10));
 BUFx2_ASAP7_75t_L hold6 (.A(n10),
    .Y(n11));
 SDFHx1_ASAP7_75t_L flop_c (.CLK(clk_core),
    .D(n11),
    .SE(scan_in),
    .SI(scan_in),
    .QN());
endmodule
