// Acceptance records, the held fault and the MBIST hold of both ports.
//
// The accept pointer names the oldest instruction not yet fully accepted. In
// one cycle it moves over every instruction whose ending beat has left an
// input buffer (its last beat, or the beat or group that faulted) and stops
// at the next open one or at the held fault, so loads younger than a fault
// are never accepted and stores younger than it never commit. The held fault
// is always the oldest one found, because a load checked at acceptance is
// older than every store still ahead of the pointer and stores younger than
// the held fault are refused.
module vlsu_core_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        mbist_hold,

  // Port handshakes
  input  logic        load_push,
  input  logic [3:0]  load_push_seq,
  input  logic        load_push_last,
  input  logic        store_push,
  input  logic [3:0]  store_push_seq,
  input  logic        store_push_last,
  output logic        load_allow_next,
  output logic        store_allow_next,

  // Ending beats and faults found at acceptance
  input  logic        load_end,
  input  logic        load_fault,
  input  logic [1:0]  load_cause,
  input  logic [5:0]  load_element,
  input  logic [31:0] load_address,
  input  logic [5:0]  load_delta,
  input  logic        store_end,
  input  logic [3:0]  store_seq,
  input  logic        store_fault,
  input  logic [1:0]  store_cause,
  input  logic [5:0]  store_element,
  input  logic [31:0] store_address,
  input  logic [5:0]  store_delta,

  // Completion side
  input  logic [3:0]  complete_pointer,
  input  logic        complete,
  input  logic [3:0]  complete_seq,

  output logic [3:0]  accept_pointer,
  output logic        accept_closed,
  output logic        fault_valid,
  output logic [3:0]  fault_seq,
  output logic [1:0]  fault_cause,
  output logic [5:0]  fault_element,
  output logic [31:0] fault_address,
  output logic        in_flight,
  output logic        hold_closed
);

  // Fully accepted instructions ahead of the pointer
  logic [15:0] accepted;
  logic [15:0] ended;
  logic [15:0] store_ended;
  logic [15:0] fault_tags;
  logic [15:0] passable;
  logic [15:0] pointer_onehot;
  logic [15:0] from_pointer [9];
  logic [7:0]  ahead;
  logic [8:0]  run;
  logic        step;
  logic [15:0] passed;
  logic [15:0] beyond;
  logic [3:0]  beyond_tag;

  // The pointer is also kept one-hot, and the run logic below reads only that
  // copy, so the binary pointer keeps the light load that the store commit
  // and load dispatch decisions need.
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      from_pointer[k] = (pointer_onehot << k) | (pointer_onehot >> (16 - k));
    end
  end

  assign store_ended = store_end ? (16'd1 << store_seq) : 16'd0;
  assign ended = (load_end ? pointer_onehot : 16'd0) | store_ended;

  // Run of ended instructions from the pointer
  // A load ends only at the pointer and its end comes late from the dispatch
  // decision, so the run after the pointer is formed without it and the load
  // only decides whether the pointer steps.
  assign fault_tags = (fault_valid ? (16'd1 << fault_seq) : 16'd0) | (store_fault ? (16'd1 << store_seq) : 16'd0);
  assign passable = (accepted | store_ended) & ~fault_tags;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ahead[k] = |(passable & from_pointer[k]);
    end
  end

  assign run[0] = 1'b1;
  assign run[8] = 1'b0;

  for (genvar k = 1; k < 8; k++) begin : g_run
    assign run[k] = &ahead[k:1];
  end

  always_comb begin
    passed = 16'd0;
    beyond = 16'd0;
    for (int k = 0; k < 8; k++) begin
      passed = passed | (run[k] ? from_pointer[k] : 16'd0);
      beyond = beyond | ((run[k] && !run[k+1]) ? from_pointer[k+1] : 16'd0);
    end
  end

  always_comb begin
    beyond_tag = 4'd0;
    for (int t = 0; t < 16; t++) begin
      beyond_tag = beyond_tag | (beyond[t] ? 4'(t) : 4'd0);
    end
  end

  assign step = (ahead[0] || (load_end && !(|(fault_tags & pointer_onehot)))) && !load_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pointer <= 4'd0;
      pointer_onehot <= 16'd1;
      accepted <= 16'd0;
    end else if (flush) begin
      accept_pointer <= fault_seq;
      pointer_onehot <= 16'd1 << fault_seq;
      accepted <= 16'd0;
    end else begin
      if (step) begin
        accept_pointer <= beyond_tag;
        pointer_onehot <= beyond;
      end
      accepted <= (accepted | ended) & ~(step ? passed : 16'd0);
    end
  end

  assign accept_closed = |(accepted & pointer_onehot);

  // Held fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
    end else if (flush) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= fault_valid || load_fault || store_fault;
    end
  end

  // A load fault is at the pointer and so older than any store fault
  always_ff @(posedge clk) begin
    if (load_fault) begin
      fault_seq <= accept_pointer;
    end else if (store_fault) begin
      fault_seq <= store_seq;
    end
  end

  // Fault details
  // Each side's check result is recorded on every cycle until it can no
  // longer be the held fault, so the record never waits on the acceptance
  // decision. The cause, element and address are then formed in the cycle
  // after the fault, which is early enough because the faulting instruction
  // completes three edges after it at the soonest.
  localparam int unsigned RECORD = 2 + 6 + 32 + 6;

  logic [RECORD-1:0] load_record;
  logic [RECORD-1:0] store_record;
  logic [RECORD-1:0] held_record;
  logic              fault_taken;
  logic              fault_from_load;
  logic [1:0]        held_cause;
  logic [5:0]        held_element;
  logic [31:0]       held_address;
  logic [5:0]        held_delta;

  always_ff @(posedge clk) begin
    if (!(fault_valid && fault_from_load)) begin
      load_record <= {load_cause, load_element, load_address, load_delta};
    end
    if (!fault_valid) begin
      store_record <= {store_cause, store_element, store_address, store_delta};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_taken <= 1'b0;
      fault_from_load <= 1'b0;
    end else begin
      fault_taken <= load_fault || store_fault;
      if (load_fault || store_fault) begin
        fault_from_load <= load_fault;
      end
    end
  end

  assign held_record = fault_from_load ? load_record : store_record;
  assign {held_cause, held_element, held_address, held_delta} = held_record;

  always_ff @(posedge clk) begin
    if (fault_taken) begin
      fault_cause <= held_cause;
      fault_element <= held_element;
      fault_address <= held_address + {{26{held_delta[5]}}, held_delta};
    end
  end

  // Tags taken at the ports and not yet completed
  logic [15:0] shown;
  logic [15:0] shown_load;
  logic [15:0] load_onehot;
  logic [15:0] store_onehot;
  logic        load_open;
  logic        store_open;
  logic        load_open_next;
  logic        store_open_next;
  logic [3:0]  load_last_seq;
  logic [3:0]  store_last_seq;

  assign load_onehot = load_push ? (16'd1 << load_push_seq) : 16'd0;
  assign store_onehot = store_push ? (16'd1 << store_push_seq) : 16'd0;
  assign load_open_next = load_push ? !load_push_last : load_open;
  assign store_open_next = store_push ? !store_push_last : store_open;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      shown <= 16'd0;
      shown_load <= 16'd0;
      load_open <= 1'b0;
      store_open <= 1'b0;
    end else begin
      shown <= (shown | load_onehot | store_onehot) & ~(complete ? (16'd1 << complete_seq) : 16'd0);
      shown_load <= (shown_load | load_onehot) & ~store_onehot & ~(complete ? (16'd1 << complete_seq) : 16'd0);
      load_open <= load_open_next;
      store_open <= store_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_last_seq <= 4'd0;
      store_last_seq <= 4'd0;
    end else begin
      if (load_push) begin
        load_last_seq <= load_push_seq;
      end
      if (store_push) begin
        store_last_seq <= store_push_seq;
      end
    end
  end

  assign in_flight = |shown;

  // MBIST hold. Both readies drop for two cycles, then we record the youngest
  // tag taken on either port and let each port finish its open instruction
  // and any older one that only it can still bring. The record is formed from
  // registers a cycle ahead, in which no beat can be taken, so it is
  // registered before use. A held fault ends the record at the faulting tag,
  // because its restart and every younger instruction wait until MBIST is
  // done.
  typedef enum logic [1:0] {
    HOLD_OFF,
    HOLD_WAIT,
    HOLD_CAPTURE,
    HOLD_LIMIT
  } hold_state_t;

  hold_state_t hold_state;
  logic [15:0] needed;
  logic [15:0] needed_capture;
  logic [15:0] needed_recorded;
  logic [15:0] needed_next;
  logic        youngest_on_load;
  logic        youngest_on_load_capture;
  logic        youngest_on_load_recorded;
  logic        load_live;
  logic        store_live;
  logic [3:0]  load_distance;
  logic [3:0]  store_distance;
  logic [3:0]  youngest_distance;
  logic [15:0] past_fault;

  // A port's last tag may be stale and reused by the other port
  assign load_live = shown_load[load_last_seq];
  assign store_live = shown[store_last_seq] && !shown_load[store_last_seq];
  assign load_distance = load_last_seq - complete_pointer;
  assign store_distance = store_last_seq - complete_pointer;

  always_comb begin
    youngest_on_load_capture = load_live && (!store_live || load_distance > store_distance);
    youngest_distance = youngest_on_load_capture ? load_distance : store_distance;
    for (int tag = 0; tag < 16; tag++) begin
      needed_capture[tag] = (load_live || store_live) && !shown[tag] && (4'(tag) - complete_pointer) <= youngest_distance;
    end
  end

  // The faulting tag and every younger one
  always_comb begin
    for (int tag = 0; tag < 16; tag++) begin
      past_fault[tag] = fault_valid && (4'(tag) - fault_seq) < 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    needed_recorded <= needed_capture & ~past_fault;
    youngest_on_load_recorded <= youngest_on_load_capture;
  end

  assign needed_next = needed & ~load_onehot & ~store_onehot;

  always_comb begin
    load_allow_next = 1'b1;
    store_allow_next = 1'b1;
    case (hold_state)
      HOLD_OFF, HOLD_WAIT: begin
        load_allow_next = !mbist_hold;
        store_allow_next = !mbist_hold;
      end
      HOLD_CAPTURE: begin
        load_allow_next = !mbist_hold || load_open || (|needed_recorded && !youngest_on_load_recorded);
        store_allow_next = !mbist_hold || store_open || (|needed_recorded && youngest_on_load_recorded);
      end
      default: begin
        load_allow_next = !mbist_hold || load_open_next || (|needed_next && !youngest_on_load);
        store_allow_next = !mbist_hold || store_open_next || (|needed_next && youngest_on_load);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_state <= HOLD_OFF;
    end else if (!mbist_hold) begin
      hold_state <= HOLD_OFF;
    end else if (hold_state == HOLD_OFF) begin
      hold_state <= HOLD_WAIT;
    end else if (hold_state == HOLD_WAIT) begin
      hold_state <= HOLD_CAPTURE;
    end else begin
      hold_state <= HOLD_LIMIT;
    end
  end

  // A fault found after the capture closes its port one cycle late. The beat
  // that this lets in is younger than the fault, so the flush discards it.
  always_ff @(posedge clk) begin
    if (hold_state == HOLD_CAPTURE) begin
      needed <= needed_recorded & ~past_fault;
      youngest_on_load <= youngest_on_load_recorded;
    end else begin
      needed <= needed_next & ~past_fault;
    end
  end

  // No port can open again once this is set and its ready is low
  assign hold_closed = hold_state == HOLD_LIMIT && !load_open && !store_open && !(|needed);

endmodule
