// Heather-AQM queue manager
module heather_aqm #(
  parameter int HOT_FLOWS = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_desc,

  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [23:0] drop_handle,

  input  logic        deq_req_valid,
  output logic        deq_req_ready,
  input  logic [5:0]  deq_req_channel,
  input  logic [7:0]  deq_req_flow,

  output logic        deq_rsp_valid,
  output logic [5:0]  deq_rsp_tag,
  output logic        deq_rsp_empty,
  output logic [63:0] deq_rsp_desc,

  input  logic [31:0] ts_count,

  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Scan enable and scan inputs are connected when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [7:0]  scan_out
);

  // Core reset
  logic core_reset_n;

  // Slot and timestamp
  // csr keeps one copy of the slot phase for each unit that reads it
  logic [6:0] phase_d;
  logic       core_run;
  logic [5:0] rate_epoch;
  logic [3:0] pi_count;

  // Parameters
  logic [4:0]   rate_log2;
  logic [3:0]   rate_shift;
  logic [255:0] grp_ramp_min;
  logic [63:0]  grp_ramp_log2;
  logic [159:0] grp_target;
  logic [127:0] grp_alpha;
  logic [127:0] grp_beta;
  logic [63:0]  grp_k;
  logic [143:0] grp_weight;
  logic [15:0]  weight_write;
  logic [175:0] grp_limit;
  logic [207:0] grp_floor;
  logic [255:0] channel_group;

  // Random sequences
  logic        aqm_seed_write;
  logic        pick_seed_write;
  logic [31:0] seed_value;
  logic [31:0] aqm_state;
  logic [15:0] pick_state;

  // Counter events
  logic       cnt_enq_valid;
  logic [3:0] cnt_enq_group;
  logic       cnt_enq_joined;
  logic       cnt_enq_marked;
  logic       cnt_enq_dropped;
  logic       cnt_format_drop;
  logic       cnt_deq_valid;
  logic [3:0] cnt_deq_group;
  logic       cnt_deq_empty;

  // Register operations
  logic        op_req;
  logic        op_ack;
  logic [2:0]  op_kind;
  logic [2:0]  op_mem;
  logic [9:0]  op_index;
  logic [31:0] op_wdata;

  // AHB crossing
  logic        xfer_req;
  logic        xfer_noop;
  logic [15:2] xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_noop_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;

  // Enqueue pipeline operation fields
  logic        op_valid_c0;
  logic [7:0]  op_flow_c0;
  logic        op_valid_c1;
  logic [2:0]  op_kind_c1;
  logic [2:0]  op_mem_c1;
  logic [7:0]  op_flow_c1;
  logic        op_ll_c1;
  logic [8:0]  op_index_c1;
  logic [31:0] op_wdata_c1;
  logic        op_malformed_c1;
  logic [1:0]  op_ecn_c1;
  logic [5:0]  op_epoch_c1;
  logic [3:0]  op_pi_count_c1;
  logic        qs_read_c1;
  logic [3:0]  desc_read_c1;
  logic [3:0]  desc_hold_c1;
  logic        op_valid_c13;
  logic [2:0]  op_kind_c13;
  logic [2:0]  op_mem_c13;
  logic [8:0]  op_index_c13;
  logic [47:0] op_data_c13;
  logic        join_c13;

  // AQM path
  logic [10:0] view_count_c5;
  logic [23:0] view_bytes_c5;
  logic        view_c_empty_c5;
  logic [3:0]  fs1_group_c4;
  logic [12:0] rate_c4;
  logic [9:0]  pi_dc_c9;
  logic [15:0] pi_p_c11;
  logic        dec_drop_c12;
  logic        dec_mark_c12;
  logic [3:0]  dec_group_c12;

  // Descriptor allocation
  logic        alloc_ok_c13;
  logic [9:0]  alloc_index_c13;

  // Dequeue pipeline
  logic [7:0]  deq_flow_c1;
  logic        deq_ne_l_c1;
  logic        deq_ne_c_c1;
  logic        deq_pick_valid_c1;
  logic        deq_pick_ll_c1;
  logic        head_valid_c3;
  logic [9:0]  head_index_c3;
  logic        head_takes_link_c3;
  logic        link_valid_c14;
  logic [9:0]  link_tail_c14;
  logic        link_to_head_c5;
  logic [9:0]  desc_next_c5;
  logic [47:0] head_data_c5;

  // Drain-rate folds
  logic        deq_fold_valid;
  logic [7:0]  deq_fold_flow;
  logic [13:0] deq_fold_len;
  logic [5:0]  deq_fold_epoch;

  // Window read data
  logic        qs_win_rvalid_c4;
  logic [31:0] qs_win_rdata_c4;
  logic        desc_win_rvalid_c4;
  logic [31:0] desc_win_rdata_c4;
  logic        fs0_win_rvalid_c4;
  logic [31:0] fs0_win_rdata_c4;
  logic        fs1_win_rvalid_c11;
  logic [31:0] fs1_win_rdata_c11;
  logic        win_rvalid_c4;
  logic [31:0] win_rdata_c4;

  // Tie off scan outputs until the chains are stitched
  assign scan_out = 8'h00;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  enqueue_front u_enqueue_front (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (scan_mode),
    .phase_d         (phase_d[0]),
    .core_run        (core_run),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_desc        (enq_desc),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready),
    .drop_handle     (drop_handle),
    .op_req          (op_req),
    .op_ack          (op_ack),
    .op_kind         (op_kind),
    .op_mem          (op_mem),
    .op_index        (op_index[8:0]),
    .op_wdata        (op_wdata),
    .rate_epoch      (rate_epoch),
    .pi_count        (pi_count),
    .op_valid_c0     (op_valid_c0),
    .op_flow_c0      (op_flow_c0),
    .op_valid_c1     (op_valid_c1),
    .op_kind_c1      (op_kind_c1),
    .op_mem_c1       (op_mem_c1),
    .op_flow_c1      (op_flow_c1),
    .op_ll_c1        (op_ll_c1),
    .op_index_c1     (op_index_c1),
    .op_wdata_c1     (op_wdata_c1),
    .op_malformed_c1 (op_malformed_c1),
    .op_ecn_c1       (op_ecn_c1),
    .op_epoch_c1     (op_epoch_c1),
    .op_pi_count_c1  (op_pi_count_c1),
    .qs_read_c1      (qs_read_c1),
    .desc_read_c1    (desc_read_c1),
    .desc_hold_c1    (desc_hold_c1),
    .alloc_index_c13 (alloc_index_c13),
    .alloc_ok_c13    (alloc_ok_c13),
    .dec_drop_c12    (dec_drop_c12),
    .dec_mark_c12    (dec_mark_c12),
    .dec_group_c12   (dec_group_c12),
    .op_valid_c13    (op_valid_c13),
    .op_kind_c13     (op_kind_c13),
    .op_mem_c13      (op_mem_c13),
    .op_index_c13    (op_index_c13),
    .op_data_c13     (op_data_c13),
    .join_c13        (join_c13),
    .cnt_enq_valid   (cnt_enq_valid),
    .cnt_enq_group   (cnt_enq_group),
    .cnt_enq_joined  (cnt_enq_joined),
    .cnt_enq_marked  (cnt_enq_marked),
    .cnt_enq_dropped (cnt_enq_dropped),
    .cnt_format_drop (cnt_format_drop)
  );

  queue_state u_queue_state (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .phase_d            (phase_d[1]),
    .op_valid_c1        (op_valid_c1),
    .op_kind_c1         (op_kind_c1),
    .op_mem_c1          (op_mem_c1),
    .op_index_c1        (op_index_c1),
    .op_malformed_c1    (op_malformed_c1),
    .qs_read_c1         (qs_read_c1),
    .op_valid_c13       (op_valid_c13),
    .op_kind_c13        (op_kind_c13),
    .op_mem_c13         (op_mem_c13),
    .op_index_c13       (op_index_c13),
    .op_data_c13        (op_data_c13[30:0]),
    .join_c13           (join_c13),
    .alloc_index_c13    (alloc_index_c13),
    .view_count_c5      (view_count_c5),
    .view_bytes_c5      (view_bytes_c5),
    .view_c_empty_c5    (view_c_empty_c5),
    .deq_flow_c1        (deq_flow_c1),
    .deq_ne_l_c1        (deq_ne_l_c1),
    .deq_ne_c_c1        (deq_ne_c_c1),
    .deq_pick_valid_c1  (deq_pick_valid_c1),
    .deq_pick_ll_c1     (deq_pick_ll_c1),
    .head_valid_c3      (head_valid_c3),
    .head_index_c3      (head_index_c3),
    .head_takes_link_c3 (head_takes_link_c3),
    .link_valid_c14     (link_valid_c14),
    .link_tail_c14      (link_tail_c14),
    .link_to_head_c5    (link_to_head_c5),
    .desc_next_c5       (desc_next_c5),
    .head_data_c5       (head_data_c5[15:2]),
    .win_rvalid_c4      (qs_win_rvalid_c4),
    .win_rdata_c4       (qs_win_rdata_c4)
  );

  descriptor_store u_descriptor_store (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .phase_d            (phase_d[2]),
    .op_index_c1        (op_index_c1),
    .desc_read_c1       (desc_read_c1),
    .desc_hold_c1       (desc_hold_c1),
    .op_valid_c13       (op_valid_c13),
    .op_kind_c13        (op_kind_c13),
    .op_mem_c13         (op_mem_c13),
    .op_index_c13       (op_index_c13),
    .op_data_c13        (op_data_c13),
    .join_c13           (join_c13),
    .alloc_ok_c13       (alloc_ok_c13),
    .alloc_index_c13    (alloc_index_c13),
    .head_valid_c3      (head_valid_c3),
    .head_index_c3      (head_index_c3),
    .head_takes_link_c3 (head_takes_link_c3),
    .link_valid_c14     (link_valid_c14),
    .link_tail_c14      (link_tail_c14),
    .link_to_head_c5    (link_to_head_c5),
    .desc_next_c5       (desc_next_c5),
    .head_data_c5       (head_data_c5),
    .win_rvalid_c4      (desc_win_rvalid_c4),
    .win_rdata_c4       (desc_win_rdata_c4)
  );

  aqm_decide u_aqm_decide (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (scan_mode),
    .phase_d         (phase_d[3]),
    .op_valid_c1     (op_valid_c1),
    .op_kind_c1      (op_kind_c1),
    .op_ll_c1        (op_ll_c1),
    .op_malformed_c1 (op_malformed_c1),
    .op_ecn_c1       (op_ecn_c1),
    .aqm_seed_write  (aqm_seed_write),
    .seed_value      (seed_value),
    .aqm_state       (aqm_state),
    .rate_c4         (rate_c4),
    .fs1_group_c4    (fs1_group_c4),
    .view_count_c5   (view_count_c5),
    .view_bytes_c5   (view_bytes_c5),
    .pi_dc_c9        (pi_dc_c9),
    .pi_p_c11        (pi_p_c11),
    .rate_log2       (rate_log2),
    .rate_shift      (rate_shift),
    .grp_floor       (grp_floor),
    .grp_limit       (grp_limit),
    .grp_ramp_min    (grp_ramp_min),
    .grp_ramp_log2   (grp_ramp_log2),
    .grp_k           (grp_k),
    .dec_drop_c12    (dec_drop_c12),
    .dec_mark_c12    (dec_mark_c12),
    .dec_group_c12   (dec_group_c12)
  );

  pi_update u_pi_update (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (scan_mode),
    .phase_d         (phase_d[4]),
    .op_valid_c1     (op_valid_c1),
    .op_kind_c1      (op_kind_c1),
    .op_mem_c1       (op_mem_c1),
    .op_flow_c1      (op_flow_c1),
    .op_ll_c1        (op_ll_c1),
    .op_malformed_c1 (op_malformed_c1),
    .op_wdata_c1     (op_wdata_c1),
    .op_pi_count_c1  (op_pi_count_c1),
    .pi_count        (pi_count),
    .view_c_empty_c5 (view_c_empty_c5),
    .pi_dc_c9        (pi_dc_c9),
    .grp_target      (grp_target),
    .grp_alpha       (grp_alpha),
    .grp_beta        (grp_beta),
    .fs1_group_c4    (fs1_group_c4),
    .pi_p_c11        (pi_p_c11),
    .win_rvalid_c11  (fs1_win_rvalid_c11),
    .win_rdata_c11   (fs1_win_rdata_c11)
  );

  drain_rate #(
    .HOT_FLOWS (HOT_FLOWS)
  ) u_drain_rate (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .phase_d        (phase_d[5]),
    .core_run       (core_run),
    .op_valid_c0    (op_valid_c0),
    .op_flow_c0     (op_flow_c0),
    .op_valid_c1    (op_valid_c1),
    .op_kind_c1     (op_kind_c1),
    .op_mem_c1      (op_mem_c1),
    .op_flow_c1     (op_flow_c1),
    .op_epoch_c1    (op_epoch_c1),
    .op_data_c13    (op_data_c13[31:0]),
    .rate_epoch     (rate_epoch),
    .rate_shift     (rate_shift),
    .deq_fold_valid (deq_fold_valid),
    .deq_fold_flow  (deq_fold_flow),
    .deq_fold_len   (deq_fold_len),
    .deq_fold_epoch (deq_fold_epoch),
    .rate_c4        (rate_c4),
    .win_rvalid_c4  (fs0_win_rvalid_c4),
    .win_rdata_c4   (fs0_win_rdata_c4)
  );

  dequeue_front u_dequeue_front (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .phase_d           (phase_d[6]),
    .core_run          (core_run),
    .deq_req_valid     (deq_req_valid),
    .deq_req_ready     (deq_req_ready),
    .deq_req_channel   (deq_req_channel),
    .deq_req_flow      (deq_req_flow),
    .deq_rsp_valid     (deq_rsp_valid),
    .deq_rsp_tag       (deq_rsp_tag),
    .deq_rsp_empty     (deq_rsp_empty),
    .deq_rsp_desc      (deq_rsp_desc),
    .channel_group     (channel_group),
    .grp_weight        (grp_weight),
    .weight_write      (weight_write),
    .rate_epoch        (rate_epoch),
    .pick_seed_write   (pick_seed_write),
    .seed_value        (seed_value[15:0]),
    .pick_state        (pick_state),
    .deq_flow_c1       (deq_flow_c1),
    .deq_ne_l_c1       (deq_ne_l_c1),
    .deq_ne_c_c1       (deq_ne_c_c1),
    .deq_pick_valid_c1 (deq_pick_valid_c1),
    .deq_pick_ll_c1    (deq_pick_ll_c1),
    .head_data_c5      (head_data_c5),
    .deq_fold_valid    (deq_fold_valid),
    .deq_fold_flow     (deq_fold_flow),
    .deq_fold_len      (deq_fold_len),
    .deq_fold_epoch    (deq_fold_epoch),
    .cnt_deq_valid     (cnt_deq_valid),
    .cnt_deq_group     (cnt_deq_group),
    .cnt_deq_empty     (cnt_deq_empty)
  );

  // Merge window read data; only the addressed memory drives it, FS1 at c11 and the others at c4
  assign win_rvalid_c4 = qs_win_rvalid_c4 | desc_win_rvalid_c4 | fs0_win_rvalid_c4 | fs1_win_rvalid_c11;
  assign win_rdata_c4  = qs_win_rdata_c4 | desc_win_rdata_c4 | fs0_win_rdata_c4 | fs1_win_rdata_c11;

  csr u_csr (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (scan_mode),
    .phase_d         (phase_d),
    .core_run        (core_run),
    .ts_count        (ts_count),
    .ts_q            (),
    .rate_epoch      (rate_epoch),
    .pi_count        (pi_count),
    .rate_log2       (rate_log2),
    .pi_log2         (),
    .rate_shift      (rate_shift),
    .grp_ramp_min    (grp_ramp_min),
    .grp_ramp_log2   (grp_ramp_log2),
    .grp_target      (grp_target),
    .grp_alpha       (grp_alpha),
    .grp_beta        (grp_beta),
    .grp_k           (grp_k),
    .grp_weight      (grp_weight),
    .weight_write    (weight_write),
    .grp_limit       (grp_limit),
    .grp_floor       (grp_floor),
    .channel_group   (channel_group),
    .aqm_seed_write  (aqm_seed_write),
    .pick_seed_write (pick_seed_write),
    .seed_value      (seed_value),
    .aqm_state       (aqm_state),
    .pick_state      (pick_state),
    .cnt_enq_valid   (cnt_enq_valid),
    .cnt_enq_group   (cnt_enq_group),
    .cnt_enq_joined  (cnt_enq_joined),
    .cnt_enq_marked  (cnt_enq_marked),
    .cnt_enq_dropped (cnt_enq_dropped),
    .cnt_format_drop (cnt_format_drop),
    .cnt_deq_valid   (cnt_deq_valid),
    .cnt_deq_group   (cnt_deq_group),
    .cnt_deq_empty   (cnt_deq_empty),
    .op_req          (op_req),
    .op_kind         (op_kind),
    .op_mem          (op_mem),
    .op_index        (op_index),
    .op_wdata        (op_wdata),
    .op_ack          (op_ack),
    .win_rvalid_c4   (win_rvalid_c4),
    .win_rdata_c4    (win_rdata_c4),
    .xfer_req        (xfer_req),
    .xfer_noop       (xfer_noop),
    .xfer_addr       (xfer_addr),
    .xfer_write      (xfer_write),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_noop_ack   (xfer_noop_ack),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata)
  );

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .core_rst_n    (core_rst_n),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .xfer_req      (xfer_req),
    .xfer_noop     (xfer_noop),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_noop_ack (xfer_noop_ack),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata)
  );

endmodule
