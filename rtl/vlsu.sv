// Vector load-store unit and its 32 KB data TCM
module vlsu #(
  parameter logic [31:0] TCM_BASE = 32'h2000_0000
) (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Load requests
  input  logic         ld_req_valid,
  output logic         ld_req_ready,
  input  logic [3:0]   ld_req_seq,
  input  logic [3:0]   ld_req_beat,
  input  logic         ld_req_last,
  input  logic [1:0]   ld_req_mode,
  input  logic [1:0]   ld_req_eew,
  input  logic [4:0]   ld_req_vd,
  input  logic [31:0]  ld_req_base,
  input  logic [127:0] ld_req_offset,
  input  logic [15:0]  ld_req_be,

  // Store requests
  input  logic         st_req_valid,
  output logic         st_req_ready,
  input  logic [3:0]   st_req_seq,
  input  logic [3:0]   st_req_beat,
  input  logic         st_req_last,
  input  logic [1:0]   st_req_mode,
  input  logic [1:0]   st_req_eew,
  input  logic [31:0]  st_req_base,
  input  logic [127:0] st_req_offset,
  input  logic [15:0]  st_req_be,
  input  logic [127:0] st_req_data,

  input  logic         req_flush,

  // Load responses
  output logic         ld_rsp_valid,
  output logic [3:0]   ld_rsp_seq,
  output logic [1:0]   ld_rsp_beat,
  output logic [19:0]  ld_rsp_vd,
  output logic [15:0]  ld_rsp_be,
  output logic [127:0] ld_rsp_data,

  // Completions
  output logic         cpl_valid,
  output logic [3:0]   cpl_seq,
  output logic         cpl_store,
  output logic         cpl_fault,
  output logic [1:0]   cpl_cause,
  output logic [5:0]   cpl_element,
  output logic [31:0]  cpl_address,
  output logic         cpl_error,

  // Register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  logic         rst_sync_n;
  logic         core_ld_req_ready;
  logic         core_st_req_ready;
  logic         csr_ack_q;
  logic [31:0]  csr_rdata_q;

  logic [31:0]  bank_ld_valid;
  logic [39:0]  bank_ld_index;
  logic [2:0]   bank_ld_tag;
  logic [31:0]  bank_st_valid;
  logic [39:0]  bank_st_index;
  logic [127:0] bank_st_data;
  logic [15:0]  bank_st_be;
  logic         bank_st_older;
  logic [7:0]   bank_rsp_valid;
  logic [23:0]  bank_rsp_tag;
  logic [15:0]  bank_rsp_lane;
  logic [255:0] bank_rsp_data;
  logic [7:0]   bank_rsp_error;
  logic [7:0]   bank_ld_credit;
  logic [7:0]   bank_st_credit;
  logic [7:0]   bank_wq_empty;
  logic [7:0]   bank_mbist_done;
  logic [7:0]   bank_mbist_fail;

  logic         parity_inject;
  logic         mbist_hold;
  logic         mbist_run;
  logic         core_drained;
  logic         event_load_beat;
  logic         event_store_beat;
  logic         event_stall;
  logic         event_parity;
  logic [31:0]  parity_address;
  logic         core_idle;
  logic         fault_pending;

  logic         mbist_running;
  logic         mbist_done;
  logic         mbist_fail;
  logic         mbist_aborted;

  logic         start_request;
  logic         start_ack;
  logic         status_request;
  logic         status_ack;
  logic         status_done;
  logic         status_running;
  logic [7:0]   status_fail_bank;
  logic         status_marker;
  logic         status_abort;
  logic         tap_aborted;

  // Reset
  vlsu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Pipeline
  vlsu_core #(
    .TCM_BASE (TCM_BASE)
  ) u_core (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ld_req_valid     (ld_req_valid),
    .ld_req_ready     (core_ld_req_ready),
    .ld_req_seq       (ld_req_seq),
    .ld_req_beat      (ld_req_beat),
    .ld_req_last      (ld_req_last),
    .ld_req_mode      (ld_req_mode),
    .ld_req_eew       (ld_req_eew),
    .ld_req_vd        (ld_req_vd),
    .ld_req_base      (ld_req_base),
    .ld_req_offset    (ld_req_offset),
    .ld_req_be        (ld_req_be),
    .st_req_valid     (st_req_valid),
    .st_req_ready     (core_st_req_ready),
    .st_req_seq       (st_req_seq),
    .st_req_beat      (st_req_beat),
    .st_req_last      (st_req_last),
    .st_req_mode      (st_req_mode),
    .st_req_eew       (st_req_eew),
    .st_req_base      (st_req_base),
    .st_req_offset    (st_req_offset),
    .st_req_be        (st_req_be),
    .st_req_data      (st_req_data),
    .req_flush        (req_flush),
    .ld_rsp_valid     (ld_rsp_valid),
    .ld_rsp_seq       (ld_rsp_seq),
    .ld_rsp_beat      (ld_rsp_beat),
    .ld_rsp_vd        (ld_rsp_vd),
    .ld_rsp_be        (ld_rsp_be),
    .ld_rsp_data      (ld_rsp_data),
    .cpl_valid        (cpl_valid),
    .cpl_seq          (cpl_seq),
    .cpl_store        (cpl_store),
    .cpl_fault        (cpl_fault),
    .cpl_cause        (cpl_cause),
    .cpl_element      (cpl_element),
    .cpl_address      (cpl_address),
    .cpl_error        (cpl_error),
    .bank_ld_valid    (bank_ld_valid),
    .bank_ld_index    (bank_ld_index),
    .bank_ld_tag      (bank_ld_tag),
    .bank_st_valid    (bank_st_valid),
    .bank_st_index    (bank_st_index),
    .bank_st_data     (bank_st_data),
    .bank_st_be       (bank_st_be),
    .bank_st_older    (bank_st_older),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_tag     (bank_rsp_tag),
    .bank_rsp_lane    (bank_rsp_lane),
    .bank_rsp_data    (bank_rsp_data),
    .bank_rsp_error   (bank_rsp_error),
    .bank_ld_credit   (bank_ld_credit),
    .bank_st_credit   (bank_st_credit),
    .bank_wq_empty    (bank_wq_empty),
    .mbist_hold       (mbist_hold),
    .core_drained     (core_drained),
    .event_load_beat  (event_load_beat),
    .event_store_beat (event_store_beat),
    .event_stall      (event_stall),
    .event_parity     (event_parity),
    .parity_address   (parity_address),
    .core_idle        (core_idle),
    .fault_pending    (fault_pending)
  );

  // Ready and acknowledge gates
  // The reset synchronizer clears asynchronously, so these fall in the cycle
  // in which rst_n asserts, before the synchronous resets take effect.
  assign ld_req_ready = core_ld_req_ready & rst_sync_n;
  assign st_req_ready = core_st_req_ready & rst_sync_n;
  assign csr_ack = csr_ack_q & rst_sync_n;
  assign csr_rdata = csr_rdata_q & {32{rst_sync_n}};

  // Banks
  vlsu_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .ld_valid      (bank_ld_valid[3:0]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[3:0]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_tag       (bank_rsp_tag[2:0]),
    .rsp_lane      (bank_rsp_lane[1:0]),
    .rsp_data      (bank_rsp_data[31:0]),
    .rsp_error     (bank_rsp_error[0]),
    .ld_credit     (bank_ld_credit[0]),
    .st_credit     (bank_st_credit[0]),
    .wq_empty      (bank_wq_empty[0]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[0]),
    .mbist_fail    (bank_mbist_fail[0])
  );

  vlsu_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .ld_valid      (bank_ld_valid[7:4]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[7:4]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_tag       (bank_rsp_tag[5:3]),
    .rsp_lane      (bank_rsp_lane[3:2]),
    .rsp_data      (bank_rsp_data[63:32]),
    .rsp_error     (bank_rsp_error[1]),
    .ld_credit     (bank_ld_credit[1]),
    .st_credit     (bank_st_credit[1]),
    .wq_empty      (bank_wq_empty[1]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[1]),
    .mbist_fail    (bank_mbist_fail[1])
  );

  vlsu_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .ld_valid      (bank_ld_valid[11:8]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[11:8]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_tag       (bank_rsp_tag[8:6]),
    .rsp_lane      (bank_rsp_lane[5:4]),
    .rsp_data      (bank_rsp_data[95:64]),
    .rsp_error     (bank_rsp_error[2]),
    .ld_credit     (bank_ld_credit[2]),
    .st_credit     (bank_st_credit[2]),
    .wq_empty      (bank_wq_empty[2]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[2]),
    .mbist_fail    (bank_mbist_fail[2])
  );

  vlsu_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .ld_valid      (bank_ld_valid[15:12]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[15:12]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_tag       (bank_rsp_tag[11:9]),
    .rsp_lane      (bank_rsp_lane[7:6]),
    .rsp_data      (bank_rsp_data[127:96]),
    .rsp_error     (bank_rsp_error[3]),
    .ld_credit     (bank_ld_credit[3]),
    .st_credit     (bank_st_credit[3]),
    .wq_empty      (bank_wq_empty[3]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[3]),
    .mbist_fail    (bank_mbist_fail[3])
  );

  vlsu_bank u_bank4 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .ld_valid      (bank_ld_valid[19:16]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[19:16]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[4]),
    .rsp_tag       (bank_rsp_tag[14:12]),
    .rsp_lane      (bank_rsp_lane[9:8]),
    .rsp_data      (bank_rsp_data[159:128]),
    .rsp_error     (bank_rsp_error[4]),
    .ld_credit     (bank_ld_credit[4]),
    .st_credit     (bank_st_credit[4]),
    .wq_empty      (bank_wq_empty[4]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[4]),
    .mbist_fail    (bank_mbist_fail[4])
  );

  vlsu_bank u_bank5 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .ld_valid      (bank_ld_valid[23:20]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[23:20]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[5]),
    .rsp_tag       (bank_rsp_tag[17:15]),
    .rsp_lane      (bank_rsp_lane[11:10]),
    .rsp_data      (bank_rsp_data[191:160]),
    .rsp_error     (bank_rsp_error[5]),
    .ld_credit     (bank_ld_credit[5]),
    .st_credit     (bank_st_credit[5]),
    .wq_empty      (bank_wq_empty[5]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[5]),
    .mbist_fail    (bank_mbist_fail[5])
  );

  vlsu_bank u_bank6 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .ld_valid      (bank_ld_valid[27:24]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[27:24]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[6]),
    .rsp_tag       (bank_rsp_tag[20:18]),
    .rsp_lane      (bank_rsp_lane[13:12]),
    .rsp_data      (bank_rsp_data[223:192]),
    .rsp_error     (bank_rsp_error[6]),
    .ld_credit     (bank_ld_credit[6]),
    .st_credit     (bank_st_credit[6]),
    .wq_empty      (bank_wq_empty[6]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[6]),
    .mbist_fail    (bank_mbist_fail[6])
  );

  vlsu_bank u_bank7 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .ld_valid      (bank_ld_valid[31:28]),
    .ld_index      (bank_ld_index),
    .ld_tag        (bank_ld_tag),
    .st_valid      (bank_st_valid[31:28]),
    .st_index      (bank_st_index),
    .st_data       (bank_st_data),
    .st_be         (bank_st_be),
    .st_older      (bank_st_older),
    .parity_inject (parity_inject),
    .rsp_valid     (bank_rsp_valid[7]),
    .rsp_tag       (bank_rsp_tag[23:21]),
    .rsp_lane      (bank_rsp_lane[15:14]),
    .rsp_data      (bank_rsp_data[255:224]),
    .rsp_error     (bank_rsp_error[7]),
    .ld_credit     (bank_ld_credit[7]),
    .st_credit     (bank_st_credit[7]),
    .wq_empty      (bank_wq_empty[7]),
    .mbist_run     (mbist_run),
    .mbist_done    (bank_mbist_done[7]),
    .mbist_fail    (bank_mbist_fail[7])
  );

  // Register file
  vlsu_csr u_csr (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack_q),
    .csr_rdata        (csr_rdata_q),
    .event_load_beat  (event_load_beat),
    .event_store_beat (event_store_beat),
    .event_stall      (event_stall),
    .event_parity     (event_parity),
    .parity_address   (parity_address),
    .core_idle        (core_idle),
    .fault_pending    (fault_pending),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_aborted    (mbist_aborted),
    .parity_inject    (parity_inject)
  );

  // MBIST
  vlsu_mbist_ctrl u_mbist (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .start_request    (start_request),
    .start_ack        (start_ack),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_done      (status_done),
    .status_running   (status_running),
    .status_fail_bank (status_fail_bank),
    .status_marker    (status_marker),
    .status_abort     (status_abort),
    .aborted          (tap_aborted),
    .mbist_hold       (mbist_hold),
    .mbist_run        (mbist_run),
    .core_drained     (core_drained),
    .mbist_done       (bank_mbist_done),
    .mbist_fail       (bank_mbist_fail),
    .running          (mbist_running),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .aborted_sync     (mbist_aborted)
  );

  // Test access port
  vlsu_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .start_request    (start_request),
    .start_ack        (start_ack),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_done      (status_done),
    .status_running   (status_running),
    .status_fail_bank (status_fail_bank),
    .status_marker    (status_marker),
    .status_abort     (status_abort),
    .aborted          (tap_aborted)
  );

endmodule
