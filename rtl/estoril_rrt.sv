// Estoril-RRT top level

module estoril_rrt
  import rrt_pkg::*;
#(
  parameter int SLOTS = 10
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Request and response headers
  input  logic [127:0] s_req_tdata,
  input  logic         s_req_tvalid,
  output logic         s_req_tready,
  input  logic [127:0] s_rsp_tdata,
  input  logic         s_rsp_tvalid,
  output logic         s_rsp_tready,

  // Descriptors and verdicts
  output logic [127:0] m_dsc_tdata,
  output logic         m_dsc_tvalid,
  input  logic         m_dsc_tready,
  output logic [127:0] m_rpl_tdata,
  output logic         m_rpl_tvalid,
  input  logic         m_rpl_tready,

  // Register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // Pass-through bus
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,

  // Scan
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  logic                        rst_core_n_sync;
  logic                        rst_ring_n_sync;

  // Ring and register access
  logic                        ring_out_valid_raw;
  logic                        access_req;
  logic                        access_write;
  logic [7:0]                  access_address;
  logic [15:0]                 access_write_data;
  logic                        access_ack;
  logic [15:0]                 access_read_data;
  logic                        setup_pending;
  logic [QP_WIDTH-1:0]         setup_qp;
  logic                        setup_grant;
  logic                        init_done;
  logic [9:0]                  count_event;

  // Ingest
  logic                        request_ready;
  logic                        response_ready;
  logic                        init_active;
  logic [7:0]                  init_row;
  logic                        context_read;
  logic [ROW_WIDTH-1:0]        context_row;
  logic [1:0]                  p1_kind;
  logic                        p1_valid;
  logic [QP_WIDTH-1:0]         p1_qp;
  logic [PSN_WIDTH-1:0]        p1_psn;
  logic [4:1]                  p1_same_row;
  logic [1:0]                  p1_opcode;
  logic [2:0]                  p1_pmtu;
  logic [LENGTH_WIDTH-1:0]     p1_length;
  logic [ADDRESS_WIDTH-1:0]    p1_address;
  logic [PSN_WIDTH-1:0]        p1_count;
  logic                        p1_retry;
  logic                        p1_invalid;
  logic [SYNDROME_WIDTH-1:0]   p1_syndrome;
  logic [ORIGINAL_WIDTH-1:0]   p1_original;

  // Context
  logic [63:0]                 a_p1;
  logic [63:0]                 b_p1;
  logic [63:0]                 a_next;
  logic [63:0]                 a_p2;
  logic                        a_write;
  logic [ROW_WIDTH-1:0]        a_write_row;
  logic [63:0]                 b_p3;
  logic [63:0]                 b_next;
  logic                        b_write;
  logic [ROW_WIDTH-1:0]        b_write_row;

  // Lanes
  logic [SLOTS-1:0]            lane_enable;
  logic [SLOTS-1:0]            lane_write;
  logic [QP_WIDTH-1:0]         lane_address;
  logic [127:0]                lane_write_data;
  logic [PSN_WIDTH-1:0]        compare_psn;
  logic [SLOTS-1:0]            lane_hit;
  logic [SLOTS-1:0]            lane_last;
  logic [SLOTS-1:0]            lane_start_equal;
  logic [SLOTS-1:0]            lane_start_ahead;
  logic [SLOTS-1:0]            lane_atomic;
  logic                        place_enable;
  logic [SLOTS-1:0][PAYLOAD_WIDTH-1:0] lane_payload;

  // Sequencer stages
  logic                        p2_valid;
  logic [ROW_WIDTH-1:0]        p2_row;
  logic                        p3_valid;
  logic [ROW_WIDTH-1:0]        p3_row;
  logic                        p4_valid;
  logic [ROW_WIDTH-1:0]        p4_row;
  logic [SLOTS-1:0]            p4_chosen;
  logic                        p4_response;
  logic                        cache_read;
  logic                        cache_write;
  logic                        cache_clear;
  logic                        cache_pointer;
  logic [QP_WIDTH-1:0]         cache_qp;
  logic [PSN_WIDTH-1:0]        cache_psn;
  logic [ORIGINAL_WIDTH-1:0]   cache_original;
  logic [SYNDROME_WIDTH-1:0]   cache_syndrome;
  logic [1:0]                  p5_kind;
  logic [QP_WIDTH-1:0]         p5_qp;
  logic [PSN_WIDTH-1:0]        p5_psn;
  logic [1:0]                  p5_result;
  logic                        p5_retire;
  logic [SLOT_WIDTH-1:0]       p5_slot;
  logic [2:0]                  p5_verdict;
  logic                        p5_lookup;
  logic                        p5_pointer;
  logic [SYNDROME_WIDTH-1:0]   p5_syndrome;

  // Cache and records
  logic                        replay;
  logic [ORIGINAL_WIDTH-1:0]   replay_original;
  logic [SYNDROME_WIDTH-1:0]   replay_syndrome;
  logic                        descriptor_valid;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor;
  logic                        verdict_valid;
  logic [VERDICT_WIDTH-1:0]    verdict;
  logic                        descriptor_out_valid;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_out;
  logic                        descriptor_credit;
  logic                        verdict_out_valid;
  logic [VERDICT_WIDTH-1:0]    verdict_out;
  logic                        verdict_credit;

  // Reset synchronizers
  rrt_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_core_n_sync)
  );

  rrt_reset_sync u_ring_reset_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_ring_n_sync)
  );

  // Pass-through bus
  rrt_pass_through u_pass_through (
    .clk        (clk_core),
    .pt_in      (pt_in),
    .pt_out     (pt_out)
  );

  // Register ring
  rrt_ring_node u_ring_node (
    .clk_ring           (clk_ring),
    .rst_ring_n_sync    (rst_ring_n_sync),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid_raw (ring_out_valid_raw),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_ack         (access_ack),
    .access_read_data   (access_read_data)
  );

  rrt_regs u_regs (
    .clk               (clk_core),
    .rst_n_sync        (rst_core_n_sync),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data),
    .setup_pending     (setup_pending),
    .setup_qp          (setup_qp),
    .setup_grant       (setup_grant),
    .init_done         (init_done),
    .count_event       (count_event),
    .scan_en           (scan_en)
  );

  // Ingest, arbitration and P1
  rrt_ingest u_ingest (
    .clk                (clk_core),
    .rst_n_sync         (rst_core_n_sync),
    .scan_en            (scan_en),
    .s_req_tdata        (s_req_tdata),
    .s_req_tvalid       (s_req_tvalid),
    .s_req_tready       (request_ready),
    .s_rsp_tdata        (s_rsp_tdata),
    .s_rsp_tvalid       (s_rsp_tvalid),
    .s_rsp_tready       (response_ready),
    .setup_pending      (setup_pending),
    .setup_qp           (setup_qp),
    .setup_grant        (setup_grant),
    .descriptor_credit  (descriptor_credit),
    .verdict_credit     (verdict_credit),
    .init_done          (init_done),
    .init_active        (init_active),
    .init_row           (init_row),
    .context_read       (context_read),
    .context_row        (context_row),
    .p2_valid           (p2_valid),
    .p2_row             (p2_row),
    .p3_valid           (p3_valid),
    .p3_row             (p3_row),
    .p4_valid           (p4_valid),
    .p4_row             (p4_row),
    .p1_kind            (p1_kind),
    .p1_qp              (p1_qp),
    .p1_psn             (p1_psn),
    .p1_same_row        (p1_same_row),
    .p1_opcode          (p1_opcode),
    .p1_pmtu            (p1_pmtu),
    .p1_length          (p1_length),
    .p1_address         (p1_address),
    .p1_count           (p1_count),
    .p1_retry           (p1_retry),
    .p1_invalid         (p1_invalid),
    .p1_syndrome        (p1_syndrome),
    .p1_original        (p1_original)
  );

  // No transfer while the core reset is asserted
  assign s_req_tready = request_ready & rst_core_n;
  assign s_rsp_tready = response_ready & rst_core_n;

  // Context files
  assign p1_valid = p1_kind != KIND_NONE;

  rrt_context u_context (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .stage_valid ({p4_valid, p3_valid, p2_valid, p1_valid}),
    .init_write  (init_active & ~init_row[7]),
    .init_row    (init_row[ROW_WIDTH-1:0]),
    .read_enable (context_read),
    .read_row    (context_row),
    .p1_same_row (p1_same_row),
    .a_p1        (a_p1),
    .a_next      (a_next),
    .a_p2        (a_p2),
    .a_write     (a_write),
    .a_write_row (a_write_row),
    .b_p1        (b_p1),
    .b_p3        (b_p3),
    .b_next      (b_next),
    .b_write     (b_write),
    .b_write_row (b_write_row)
  );

  // Sequencer
  rrt_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk                (clk_core),
    .rst_n_sync         (rst_core_n_sync),
    .scan_en            (scan_en),
    .p1_kind            (p1_kind),
    .p1_qp              (p1_qp),
    .p1_psn             (p1_psn),
    .p1_opcode          (p1_opcode),
    .p1_pmtu            (p1_pmtu),
    .p1_length          (p1_length),
    .p1_address         (p1_address),
    .p1_count           (p1_count),
    .p1_retry           (p1_retry),
    .p1_invalid         (p1_invalid),
    .p1_syndrome        (p1_syndrome),
    .p1_original        (p1_original),
    .a_p1               (a_p1),
    .b_p1               (b_p1),
    .a_next             (a_next),
    .a_p2               (a_p2),
    .a_write            (a_write),
    .a_write_row        (a_write_row),
    .b_p3               (b_p3),
    .b_next             (b_next),
    .b_write            (b_write),
    .b_write_row        (b_write_row),
    .lane_enable        (lane_enable),
    .lane_write         (lane_write),
    .lane_address       (lane_address),
    .lane_write_data    (lane_write_data),
    .compare_psn        (compare_psn),
    .lane_hit           (lane_hit),
    .lane_last          (lane_last),
    .lane_start_equal   (lane_start_equal),
    .lane_start_ahead   (lane_start_ahead),
    .lane_atomic        (lane_atomic),
    .place_enable       (place_enable),
    .p2_valid           (p2_valid),
    .p2_row             (p2_row),
    .p3_valid           (p3_valid),
    .p3_row             (p3_row),
    .p4_valid           (p4_valid),
    .p4_row             (p4_row),
    .p4_chosen          (p4_chosen),
    .p4_response        (p4_response),
    .cache_read         (cache_read),
    .cache_write        (cache_write),
    .cache_clear        (cache_clear),
    .cache_pointer      (cache_pointer),
    .cache_qp           (cache_qp),
    .cache_psn          (cache_psn),
    .cache_original     (cache_original),
    .cache_syndrome     (cache_syndrome),
    .p5_kind            (p5_kind),
    .p5_qp              (p5_qp),
    .p5_psn             (p5_psn),
    .p5_result          (p5_result),
    .p5_retire          (p5_retire),
    .p5_slot            (p5_slot),
    .p5_verdict         (p5_verdict),
    .p5_lookup          (p5_lookup),
    .p5_pointer         (p5_pointer),
    .p5_syndrome        (p5_syndrome)
  );

  // Slot lanes
  for (genvar i = 0; i < SLOTS; i++) begin : gen_lane
    rrt_slot_lane u_lane (
      .clk               (clk_core),
      .scan_en           (scan_en),
      .access_enable     (lane_enable[i]),
      .access_write      (lane_write[i]),
      .access_address    (lane_address),
      .access_write_data (lane_write_data),
      .compare_psn       (compare_psn),
      .hit               (lane_hit[i]),
      .last              (lane_last[i]),
      .start_equal       (lane_start_equal[i]),
      .start_ahead       (lane_start_ahead[i]),
      .atomic            (lane_atomic[i]),
      .place_enable      (place_enable),
      .payload           (lane_payload[i])
    );
  end

  // Duplicate cache
  rrt_dup_cache u_dup_cache (
    .clk             (clk_core),
    .init_active     (init_active),
    .init_row        (init_row),
    .cache_read      (cache_read),
    .cache_write     (cache_write),
    .cache_clear     (cache_clear),
    .cache_pointer   (cache_pointer),
    .cache_qp        (cache_qp),
    .cache_psn       (cache_psn),
    .cache_original  (cache_original),
    .cache_syndrome  (cache_syndrome),
    .lookup_psn      (p5_psn),
    .lookup_pointer  (p5_pointer),
    .replay          (replay),
    .replay_original (replay_original),
    .replay_syndrome (replay_syndrome)
  );

  // Select and format
  rrt_select #(
    .SLOTS (SLOTS)
  ) u_select (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .lane_payload     (lane_payload),
    .p4_chosen        (p4_chosen),
    .p4_response      (p4_response),
    .p5_kind          (p5_kind),
    .p5_qp            (p5_qp),
    .p5_psn           (p5_psn),
    .p5_result        (p5_result),
    .p5_retire        (p5_retire),
    .p5_slot          (p5_slot),
    .p5_verdict       (p5_verdict),
    .p5_lookup        (p5_lookup),
    .p5_syndrome      (p5_syndrome),
    .replay           (replay),
    .replay_original  (replay_original),
    .replay_syndrome  (replay_syndrome),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .verdict_valid    (verdict_valid),
    .verdict          (verdict),
    .count_event      (count_event)
  );

  // Output queues
  rrt_out_queue #(
    .WIDTH         (DESCRIPTOR_WIDTH)
  ) u_dsc_queue (
    .clk           (clk_core),
    .rst_n_sync    (rst_core_n_sync),
    .scan_en       (scan_en),
    .push          (descriptor_valid),
    .push_data     (descriptor),
    .out_valid     (descriptor_out_valid),
    .out_data      (descriptor_out),
    .out_ready     (m_dsc_tready),
    .credit_return (descriptor_credit)
  );

  rrt_out_queue #(
    .WIDTH         (VERDICT_WIDTH)
  ) u_rpl_queue (
    .clk           (clk_core),
    .rst_n_sync    (rst_core_n_sync),
    .scan_en       (scan_en),
    .push          (verdict_valid),
    .push_data     (verdict),
    .out_valid     (verdict_out_valid),
    .out_data      (verdict_out),
    .out_ready     (m_rpl_tready),
    .credit_return (verdict_credit)
  );

  // No record is offered while the core reset is asserted
  assign m_dsc_tvalid = descriptor_out_valid & rst_core_n;
  assign m_dsc_tdata = {{(128 - DESCRIPTOR_WIDTH){1'b0}}, descriptor_out};
  assign m_rpl_tvalid = verdict_out_valid & rst_core_n;
  assign m_rpl_tdata = {{(128 - VERDICT_WIDTH){1'b0}}, verdict_out};

  // Ring output held while the ring reset is asserted
  assign ring_out_valid = ring_out_valid_raw & rst_ring_n;

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
