// Store acceptance, store queue and store dispatch.
//
// A store beat leaves the input buffer into the queue once it is checked,
// with the lanes at and above a faulting element masked off, unless it
// belongs to the held fault or a younger instruction. The queue is a ring in
// tag order, and its oldest entry is copied into a head register for the
// dispatch decision. The head is dispatched when its instruction is committed
// (every older instruction fully accepted and checked, which also means every
// older load beat dispatched) and every bank it needs has a free store slot.
// Every entry's words, enables and age are offered to the load hazard check.
module vlsu_core_store_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  // Input buffer head
  input  logic          head_valid,
  input  logic [3:0]    head_seq,
  input  logic [3:0]    head_beat,
  input  logic          head_last,
  input  logic [1:0]    head_mode,
  input  logic [1:0]    head_eew,
  input  logic [15:0]   head_be,
  input  logic [127:0]  head_data,
  input  logic [127:0]  head_address,
  input  logic [7:0]    head_cause,
  output logic          pop,

  // Ordering
  input  logic [3:0]    accept_pointer,
  input  logic          fault_valid,
  input  logic [3:0]    fault_seq,
  output logic          accept_end,
  output logic          accept_fault,
  output logic [1:0]    accept_cause,
  output logic [5:0]    accept_element,
  output logic [31:0]   accept_address,
  output logic [5:0]    accept_delta,

  // Bank request bus
  input  logic [7:0]    bank_st_credit,
  output logic [31:0]   bank_st_valid,
  output logic [39:0]   bank_st_index,
  output logic [127:0]  bank_st_data,
  output logic [15:0]   bank_st_be,
  output logic          dispatch,
  output logic          dispatch_end,
  output logic [3:0]    dispatch_seq,
  output logic          waiting,

  // Entries for the load hazard check
  output logic [52*vlsu_pkg::STORE_QUEUE_DEPTH-1:0] pending_word,
  output logic [16*vlsu_pkg::STORE_QUEUE_DEPTH-1:0] pending_be,
  output logic [vlsu_pkg::STORE_QUEUE_DEPTH-1:0]    pending_older,
  output logic [vlsu_pkg::STORE_QUEUE_DEPTH-1:0]    pending_head,

  output logic          empty,
  output logic          credits_full
);

  localparam int unsigned DEPTH = vlsu_pkg::STORE_QUEUE_DEPTH;

  function automatic logic older_or_same(input logic [3:0] tag, input logic [3:0] reference);
    return 4'(reference - tag) < 4'd8;
  endfunction

  // A queued store is committed when its tag is at most eight behind the
  // accept pointer. Eight is reached when loads have passed it and the seven
  // instructions after it are fully accepted, which puts the pointer on a tag
  // not yet in flight. A younger queued store is always nine or more behind.
  function automatic logic committed_tag(input logic [3:0] tag, input logic [3:0] pointer);
    return 4'(pointer - tag) <= 4'd8;
  endfunction

  // Acceptance check
  logic [3:0]  active;
  logic [3:0]  allowed;
  logic        fault;
  logic [15:0] masked_be;
  logic        blocked;
  logic        has_room;
  logic [4:0]  count;

  vlsu_core_check u_check (
    .mode         (head_mode),
    .segment      (1'b0),
    .beat         (head_beat),
    .eew          (head_eew),
    .be           (head_be),
    .address      (head_address),
    .lane_cause   (head_cause),
    .active       (active),
    .allowed      (allowed),
    .fault        (fault),
    .cause        (accept_cause),
    .element      (accept_element),
    .lane_address (accept_address),
    .address_delta(accept_delta)
  );

  for (genvar l = 0; l < 4; l++) begin : g_mask
    assign masked_be[4*l +: 4] = (active[l] && allowed[l]) ? head_be[4*l +: 4] : 4'd0;
  end

  assign blocked = fault_valid && older_or_same(fault_seq, head_seq);
  assign has_room = count != 5'(DEPTH);
  assign pop = head_valid && has_room && !blocked;
  assign accept_end = pop && (head_last || fault);
  assign accept_fault = pop && fault;

  // Ring entries
  // An entry is written once at the tail and read in place, so a dispatch
  // only rotates the head position. The tail entry is free whenever the queue
  // has room, so it is written on every such cycle and kept by the pop.
  logic [3:0]       entry_tag  [DEPTH];
  logic             entry_end  [DEPTH];
  logic [15:0]      entry_be   [DEPTH];
  logic [127:0]     entry_data [DEPTH];
  logic [51:0]      entry_word [DEPTH];
  logic [DEPTH-1:0] tail;
  logic [51:0]      incoming_word;

  for (genvar l = 0; l < 4; l++) begin : g_word
    assign incoming_word[13*l +: 13] = head_address[32*l+2 +: 13];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (has_room && tail[i]) begin
        entry_tag[i] <= head_seq;
        entry_end[i] <= head_last || fault;
        entry_be[i] <= masked_be;
        entry_data[i] <= head_data;
        entry_word[i] <= incoming_word;
      end
    end
  end

  // The count is formed for both outcomes, and the dispatch decision selects
  // last.
  logic [4:0] count_kept;
  logic [4:0] count_taken;

  assign count_kept = pop ? count + 5'd1 : count;
  assign count_taken = pop ? count : count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail <= DEPTH'(1);
      count <= 5'd0;
    end else begin
      if (pop) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= dispatch ? count_taken : count_kept;
    end
  end

  assign empty = count == 5'd0;

  // Head register
  // The oldest entry is also kept in a register, so the dispatch decision
  // starts from flops. Each cycle it takes the entry that will sit at the
  // head after the edge, with the entry written at this edge taken from the
  // input beat. The head position and the one after it are one-hot vectors
  // that rotate with the head, so the reads are flat and-or selects.
  localparam int unsigned HEAD_ENTRY = 4 + 1 + 16 + 52;

  logic [DEPTH-1:0]      position [2];
  logic [HEAD_ENTRY-1:0] incoming_head;
  logic [HEAD_ENTRY-1:0] upcoming [2];
  logic [HEAD_ENTRY-1:0] head_entry;
  logic [3:0]            head_tag;
  logic                  head_end;
  logic [15:0]           queue_be;
  logic [51:0]           queue_word;
  logic                  committed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n || flush) begin
        position[i] <= DEPTH'(1) << i;
      end else if (dispatch) begin
        position[i] <= {position[i][DEPTH-2:0], position[i][DEPTH-1]};
      end
    end
  end

  assign incoming_head = {head_seq, head_last || fault, masked_be, incoming_word};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      upcoming[i] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (position[i][e]) begin
          upcoming[i] |= {entry_tag[e], entry_end[e], entry_be[e], entry_word[e]};
        end
      end
      if (has_room && |(position[i] & tail)) begin
        upcoming[i] = incoming_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= dispatch ? upcoming[1] : upcoming[0];
  end

  assign {head_tag, head_end, queue_be, queue_word} = head_entry;
  assign committed = count != 5'd0 && committed_tag(head_tag, accept_pointer);

  // Store slots per bank
  logic [3:0]  lane_valid;
  logic [31:0] bank_lanes;
  logic [2:0]  slots [8];
  logic [7:0]  bank_ready;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_valid[l] = |queue_be[4*l +: 4];
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bank_lanes[4*b + l] = lane_valid[l] && queue_word[13*l +: 3] == 3'(b);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_credit
    logic [2:0] need;
    logic       fits;
    logic       fits_with_credit;
    logic [2:0] slots_kept;
    logic [2:0] slots_taken;

    assign need = {2'd0, bank_lanes[4*b]} + {2'd0, bank_lanes[4*b+1]} + {2'd0, bank_lanes[4*b+2]} + {2'd0, bank_lanes[4*b+3]};
    assign fits = need <= slots[b];
    assign fits_with_credit = need == slots[b] + 3'd1;

    // The returned credit arrives late from the bank, so it only widens the test
    assign bank_ready[b] = fits || (fits_with_credit && bank_st_credit[b]);

    // Both counts are formed ahead of the dispatch decision, which selects last
    assign slots_kept = slots[b] + {2'd0, bank_st_credit[b]};
    assign slots_taken = slots_kept - need;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slots[b] <= 3'(vlsu_pkg::STORE_SLOTS);
      end else begin
        slots[b] <= dispatch ? slots_taken : slots_kept;
      end
    end
  end

  assign dispatch = committed && (&bank_ready);
  assign dispatch_end = dispatch && head_end;
  assign dispatch_seq = head_tag;
  assign waiting = committed && !dispatch;

  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (slots[b] != 3'(vlsu_pkg::STORE_SLOTS)) begin
        credits_full = 1'b0;
      end
    end
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_st_valid <= 32'd0;
    end else begin
      bank_st_valid <= dispatch ? bank_lanes : 32'd0;
    end
  end

  // The banks read data, index and enables only with a valid lane, so these
  // follow the head entry on every cycle and the dispatch decision drives the
  // valids alone.
  logic [127:0] head_data_word;

  always_comb begin
    head_data_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data_word |= position[0][e] ? entry_data[e] : 128'd0;
    end
  end

  always_ff @(posedge clk) begin
    bank_st_data <= head_data_word;
    bank_st_be <= queue_be;
    for (int l = 0; l < 4; l++) begin
      bank_st_index[10*l +: 10] <= queue_word[13*l+3 +: 10];
    end
  end

  // Entries for the load hazard check
  // An entry is live from its write until its dispatch. A live entry older
  // than the accept pointer is older than any load beat that can be
  // dispatched, because that beat carries the pointer's tag.
  logic [DEPTH-1:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      live <= '0;
    end else begin
      live <= (live & ~(dispatch ? position[0] : '0)) | (pop ? tail : '0);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_pending
    assign pending_word[52*e +: 52] = entry_word[e];
    assign pending_be[16*e +: 16] = entry_be[e];
    assign pending_older[e] = live[e] && committed_tag(entry_tag[e], accept_pointer);
  end

  assign pending_head = position[0];

endmodule
