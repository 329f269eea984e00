// Request pipeline of the load-store unit, from the request ports to the bank
// request bus and back to the response and completion ports.
//
// Beats are taken into two-entry input buffers with their lane addresses
// already formed. In the next cycle a load beat is checked, compared with the
// older stores still queued and dispatched to the banks, and a store beat is
// checked into the store queue, from whose head it is dispatched once
// committed. Bank words are steered into an in-order return buffer and leave
// on the response port, and completions follow in tag order.
module vlsu_core #(
  parameter logic [31:0] TCM_BASE = 32'h2000_0000
) (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         ld_rsp_valid,
  output logic [3:0]   ld_rsp_seq,
  output logic [1:0]   ld_rsp_beat,
  output logic [19:0]  ld_rsp_vd,
  output logic [15:0]  ld_rsp_be,
  output logic [127:0] ld_rsp_data,

  output logic         cpl_valid,
  output logic [3:0]   cpl_seq,
  output logic         cpl_store,
  output logic         cpl_fault,
  output logic [1:0]   cpl_cause,
  output logic [5:0]   cpl_element,
  output logic [31:0]  cpl_address,
  output logic         cpl_error,

  output logic [31:0]  bank_ld_valid,
  output logic [39:0]  bank_ld_index,
  output logic [2:0]   bank_ld_tag,
  output logic [31:0]  bank_st_valid,
  output logic [39:0]  bank_st_index,
  output logic [127:0] bank_st_data,
  output logic [15:0]  bank_st_be,
  output logic         bank_st_older,

  input  logic [7:0]   bank_rsp_valid,
  input  logic [23:0]  bank_rsp_tag,
  input  logic [15:0]  bank_rsp_lane,
  input  logic [255:0] bank_rsp_data,
  input  logic [7:0]   bank_rsp_error,
  input  logic [7:0]   bank_ld_credit,
  input  logic [7:0]   bank_st_credit,
  input  logic [7:0]   bank_wq_empty,

  input  logic         mbist_hold,
  output logic         core_drained,

  output logic         event_load_beat,
  output logic         event_store_beat,
  output logic         event_stall,
  output logic         event_parity,
  output logic [31:0]  parity_address,
  output logic         core_idle,
  output logic         fault_pending
);

  logic flush;

  // Input buffers
  logic         load_push;
  logic         load_allow_next;
  logic         load_pop;
  logic         load_head_valid;
  logic [3:0]   load_head_seq;
  logic [3:0]   load_head_beat;
  logic         load_head_last;
  logic [1:0]   load_head_mode;
  logic [1:0]   load_head_eew;
  logic [15:0]  load_head_be;
  logic [4:0]   load_head_vd;
  logic [127:0] load_head_address;
  logic [7:0]   load_head_cause;

  vlsu_core_input #(
    .TCM_BASE(TCM_BASE),
    .STORE   (1'b0),
    .PAYLOAD (5)
  ) u_load_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .allow_next  (load_allow_next),
    .req_valid   (ld_req_valid),
    .req_ready   (ld_req_ready),
    .req_seq     (ld_req_seq),
    .req_beat    (ld_req_beat),
    .req_last    (ld_req_last),
    .req_mode    (ld_req_mode),
    .req_eew     (ld_req_eew),
    .req_base    (ld_req_base),
    .req_offset  (ld_req_offset),
    .req_be      (ld_req_be),
    .req_payload (ld_req_vd),
    .push        (load_push),
    .pop         (load_pop),
    .head_valid  (load_head_valid),
    .head_seq    (load_head_seq),
    .head_beat   (load_head_beat),
    .head_last   (load_head_last),
    .head_mode   (load_head_mode),
    .head_eew    (load_head_eew),
    .head_be     (load_head_be),
    .head_payload(load_head_vd),
    .head_address(load_head_address),
    .head_cause  (load_head_cause)
  );

  logic         store_push;
  logic         store_allow_next;
  logic         store_pop;
  logic         store_head_valid;
  logic [3:0]   store_head_seq;
  logic [3:0]   store_head_beat;
  logic         store_head_last;
  logic [1:0]   store_head_mode;
  logic [1:0]   store_head_eew;
  logic [15:0]  store_head_be;
  logic [127:0] store_head_data;
  logic [127:0] store_head_address;
  logic [7:0]   store_head_cause;

  vlsu_core_input #(
    .TCM_BASE(TCM_BASE),
    .STORE   (1'b1),
    .PAYLOAD (128)
  ) u_store_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .allow_next  (store_allow_next),
    .req_valid   (st_req_valid),
    .req_ready   (st_req_ready),
    .req_seq     (st_req_seq),
    .req_beat    (st_req_beat),
    .req_last    (st_req_last),
    .req_mode    (st_req_mode),
    .req_eew     (st_req_eew),
    .req_base    (st_req_base),
    .req_offset  (st_req_offset),
    .req_be      (st_req_be),
    .req_payload (st_req_data),
    .push        (store_push),
    .pop         (store_pop),
    .head_valid  (store_head_valid),
    .head_seq    (store_head_seq),
    .head_beat   (store_head_beat),
    .head_last   (store_head_last),
    .head_mode   (store_head_mode),
    .head_eew    (store_head_eew),
    .head_be     (store_head_be),
    .head_payload(store_head_data),
    .head_address(store_head_address),
    .head_cause  (store_head_cause)
  );

  // Ordering and held fault
  logic [3:0]  accept_pointer;
  logic        accept_closed;
  logic        fault_valid;
  logic [3:0]  fault_seq;
  logic [1:0]  fault_cause;
  logic [5:0]  fault_element;
  logic [31:0] fault_address;
  logic        in_flight;
  logic        hold_closed;
  logic        load_end;
  logic        load_fault;
  logic [1:0]  load_cause;
  logic [5:0]  load_element;
  logic [31:0] load_address;
  logic [5:0]  load_delta;
  logic        store_end;
  logic        store_fault;
  logic [1:0]  store_cause;
  logic [5:0]  store_element;
  logic [31:0] store_address;
  logic [5:0]  store_delta;
  logic [3:0]  complete_pointer;
  logic        complete;

  vlsu_core_order u_order (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .mbist_hold      (mbist_hold),
    .load_push       (load_push),
    .load_push_seq   (ld_req_seq),
    .load_push_last  (ld_req_last),
    .store_push      (store_push),
    .store_push_seq  (st_req_seq),
    .store_push_last (st_req_last),
    .load_allow_next (load_allow_next),
    .store_allow_next(store_allow_next),
    .load_end        (load_end),
    .load_fault      (load_fault),
    .load_cause      (load_cause),
    .load_element    (load_element),
    .load_address    (load_address),
    .load_delta      (load_delta),
    .store_end       (store_end),
    .store_seq       (store_head_seq),
    .store_fault     (store_fault),
    .store_cause     (store_cause),
    .store_element   (store_element),
    .store_address   (store_address),
    .store_delta     (store_delta),
    .complete_pointer(complete_pointer),
    .complete        (complete),
    .complete_seq    (complete_pointer),
    .accept_pointer  (accept_pointer),
    .accept_closed   (accept_closed),
    .fault_valid     (fault_valid),
    .fault_seq       (fault_seq),
    .fault_cause     (fault_cause),
    .fault_element   (fault_element),
    .fault_address   (fault_address),
    .in_flight       (in_flight),
    .hold_closed     (hold_closed)
  );

  // Store queue and store dispatch
  logic         store_dispatch;
  logic         store_dispatch_end;
  logic [3:0]   store_dispatch_seq;
  logic         store_waiting;
  logic [52*vlsu_pkg::STORE_QUEUE_DEPTH-1:0] pending_word;
  logic [16*vlsu_pkg::STORE_QUEUE_DEPTH-1:0] pending_be;
  logic [vlsu_pkg::STORE_QUEUE_DEPTH-1:0]    pending_older;
  logic [vlsu_pkg::STORE_QUEUE_DEPTH-1:0]    pending_head;
  logic         store_empty;
  logic         store_credits_full;

  vlsu_core_store_queue u_store_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .head_valid    (store_head_valid),
    .head_seq      (store_head_seq),
    .head_beat     (store_head_beat),
    .head_last     (store_head_last),
    .head_mode     (store_head_mode),
    .head_eew      (store_head_eew),
    .head_be       (store_head_be),
    .head_data     (store_head_data),
    .head_address  (store_head_address),
    .head_cause    (store_head_cause),
    .pop           (store_pop),
    .accept_pointer(accept_pointer),
    .fault_valid   (fault_valid),
    .fault_seq     (fault_seq),
    .accept_end    (store_end),
    .accept_fault  (store_fault),
    .accept_cause  (store_cause),
    .accept_element(store_element),
    .accept_address(store_address),
    .accept_delta  (store_delta),
    .bank_st_credit(bank_st_credit),
    .bank_st_valid (bank_st_valid),
    .bank_st_index (bank_st_index),
    .bank_st_data  (bank_st_data),
    .bank_st_be    (bank_st_be),
    .dispatch      (store_dispatch),
    .dispatch_end  (store_dispatch_end),
    .dispatch_seq  (store_dispatch_seq),
    .waiting       (store_waiting),
    .pending_word  (pending_word),
    .pending_be    (pending_be),
    .pending_older (pending_older),
    .pending_head  (pending_head),
    .empty         (store_empty),
    .credits_full  (store_credits_full)
  );

  // Load dispatch
  logic        return_release;
  logic        return_allocate;
  logic [2:0]  return_tag;
  logic [3:0]  return_seq;
  logic [1:0]  return_beat;
  logic [19:0] return_vd;
  logic [15:0] return_be;
  logic [3:0]  return_expect;
  logic        return_end;
  logic [51:0] return_word;
  logic        return_empty;
  logic        load_waiting;
  logic        load_credits_full;

  vlsu_core_load_dispatch u_load_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (load_head_valid),
    .head_seq       (load_head_seq),
    .head_beat      (load_head_beat),
    .head_last      (load_head_last),
    .head_mode      (load_head_mode),
    .head_eew       (load_head_eew),
    .head_be        (load_head_be),
    .head_vd        (load_head_vd),
    .head_address   (load_head_address),
    .head_cause     (load_head_cause),
    .pop            (load_pop),
    .accept_pointer (accept_pointer),
    .accept_closed  (accept_closed),
    .accept_end     (load_end),
    .accept_fault   (load_fault),
    .accept_cause   (load_cause),
    .accept_element (load_element),
    .accept_address (load_address),
    .accept_delta   (load_delta),
    .pending_word   (pending_word),
    .pending_be     (pending_be),
    .pending_older  (pending_older),
    .pending_head   (pending_head),
    .store_dispatch (store_dispatch),
    .return_release (return_release),
    .return_allocate(return_allocate),
    .return_tag     (return_tag),
    .return_seq     (return_seq),
    .return_beat    (return_beat),
    .return_vd      (return_vd),
    .return_be      (return_be),
    .return_expect  (return_expect),
    .return_end     (return_end),
    .return_word    (return_word),
    .return_empty   (return_empty),
    .bank_ld_credit (bank_ld_credit),
    .bank_ld_valid  (bank_ld_valid),
    .bank_ld_index  (bank_ld_index),
    .bank_ld_tag    (bank_ld_tag),
    .waiting        (load_waiting),
    .credits_full   (load_credits_full)
  );

  // Both beats of one cycle: a committed store is always the older one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_st_older <= 1'b0;
    end else begin
      bank_st_older <= load_pop && store_dispatch;
    end
  end

  // Return buffer
  logic       load_done;
  logic [3:0] load_done_seq;
  logic       load_done_error;

  vlsu_core_return #(
    .TCM_BASE(TCM_BASE)
  ) u_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (return_allocate),
    .allocate_tag   (return_tag),
    .allocate_seq   (return_seq),
    .allocate_beat  (return_beat),
    .allocate_vd    (return_vd),
    .allocate_be    (return_be),
    .allocate_expect(return_expect),
    .allocate_end   (return_end),
    .allocate_word  (return_word),
    .released       (return_release),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_tag   (bank_rsp_tag),
    .bank_rsp_lane  (bank_rsp_lane),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_error (bank_rsp_error),
    .ld_rsp_valid   (ld_rsp_valid),
    .ld_rsp_seq     (ld_rsp_seq),
    .ld_rsp_beat    (ld_rsp_beat),
    .ld_rsp_vd      (ld_rsp_vd),
    .ld_rsp_be      (ld_rsp_be),
    .ld_rsp_data    (ld_rsp_data),
    .done           (load_done),
    .done_seq       (load_done_seq),
    .done_error     (load_done_error),
    .event_parity   (event_parity),
    .parity_address (parity_address)
  );

  // Completion
  vlsu_core_complete u_complete (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_flush    (req_flush),
    .load_done    (load_done),
    .load_seq     (load_done_seq),
    .load_error   (load_done_error),
    .store_done   (store_dispatch_end),
    .store_seq    (store_dispatch_seq),
    .fault_valid  (fault_valid),
    .fault_seq    (fault_seq),
    .fault_cause  (fault_cause),
    .fault_element(fault_element),
    .fault_address(fault_address),
    .flush        (flush),
    .pointer      (complete_pointer),
    .complete     (complete),
    .fault_pending(fault_pending),
    .cpl_valid    (cpl_valid),
    .cpl_seq      (cpl_seq),
    .cpl_store    (cpl_store),
    .cpl_fault    (cpl_fault),
    .cpl_cause    (cpl_cause),
    .cpl_element  (cpl_element),
    .cpl_address  (cpl_address),
    .cpl_error    (cpl_error)
  );

  // Events and status
  logic idle;

  assign idle = !in_flight && !load_head_valid && !store_head_valid && store_empty && return_empty
                && load_credits_full && store_credits_full && (&bank_wq_empty);

  // The unit can be idle while a port may still take a beat or a fault awaits
  // req_flush, so the drain also waits until both ports are closed for good
  // and any held fault is flushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_load_beat <= 1'b0;
      event_store_beat <= 1'b0;
      event_stall <= 1'b0;
      core_idle <= 1'b0;
      core_drained <= 1'b0;
    end else begin
      event_load_beat <= load_pop;
      event_store_beat <= store_pop;
      event_stall <= load_waiting || store_waiting;
      core_idle <= idle;
      core_drained <= idle && mbist_hold && hold_closed && !ld_req_ready && !st_req_ready && !fault_valid;
    end
  end

endmodule
