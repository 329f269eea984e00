// Load acceptance and dispatch.
//
// The head of the load input buffer is accepted and dispatched in one cycle
// when its instruction is the oldest not yet fully accepted, no older store
// beat still in the queue overlaps it, every bank it needs has free load
// slots and a return-buffer entry is free. The beat is checked on the way: a
// unit or index beat with its own enables, a seg load at the first beat of
// each diagonal group, whose lane mask then holds for the rest of the group.
// The return-buffer entries are counted here, and a dispatched beat's entry
// fields reach the return buffer from a register one cycle later.
module vlsu_core_load_dispatch (
  input  logic          clk,
  input  logic          rst_n,

  // Input buffer head
  input  logic          head_valid,
  input  logic [3:0]    head_seq,
  input  logic [3:0]    head_beat,
  input  logic          head_last,
  input  logic [1:0]    head_mode,
  input  logic [1:0]    head_eew,
  input  logic [15:0]   head_be,
  input  logic [4:0]    head_vd,
  input  logic [127:0]  head_address,
  input  logic [7:0]    head_cause,
  output logic          pop,

  // Ordering
  input  logic [3:0]    accept_pointer,
  input  logic          accept_closed,
  output logic          accept_end,
  output logic          accept_fault,
  output logic [1:0]    accept_cause,
  output logic [5:0]    accept_element,
  output logic [31:0]   accept_address,
  output logic [5:0]    accept_delta,

  // Store queue entries
  input  logic [52*vlsu_pkg::STORE_QUEUE_DEPTH-1:0] pending_word,
  input  logic [16*vlsu_pkg::STORE_QUEUE_DEPTH-1:0] pending_be,
  input  logic [vlsu_pkg::STORE_QUEUE_DEPTH-1:0]    pending_older,
  input  logic [vlsu_pkg::STORE_QUEUE_DEPTH-1:0]    pending_head,
  input  logic          store_dispatch,

  // Return buffer entry
  input  logic          return_release,
  output logic          return_allocate,
  output logic [2:0]    return_tag,
  output logic [3:0]    return_seq,
  output logic [1:0]    return_beat,
  output logic [19:0]   return_vd,
  output logic [15:0]   return_be,
  output logic [3:0]    return_expect,
  output logic          return_end,
  output logic [51:0]   return_word,
  output logic          return_empty,

  // Bank request bus
  input  logic [7:0]    bank_ld_credit,
  output logic [31:0]   bank_ld_valid,
  output logic [39:0]   bank_ld_index,
  output logic [2:0]    bank_ld_tag,

  output logic          waiting,
  output logic          credits_full
);

  // Beat position in its diagonal group
  logic       segment;
  logic       group_first;
  logic       group_last;
  logic [1:0] offset;

  assign segment = head_mode == vlsu_pkg::MODE_SEG2 || head_mode == vlsu_pkg::MODE_SEG4;
  assign offset = (head_mode == vlsu_pkg::MODE_SEG2) ? {1'b0, head_beat[0]} : head_beat[1:0];
  assign group_first = !segment || offset == 2'd0;
  assign group_last = (head_mode == vlsu_pkg::MODE_SEG2) ? head_beat[0] : (&head_beat[1:0]);

  // Address check
  logic [3:0] active;
  logic [3:0] allowed;
  logic       fault;
  logic [3:0] group_allowed;
  logic       group_fault;
  logic [3:0] lane_go;
  logic       ending_fault;

  vlsu_core_check u_check (
    .mode         (head_mode),
    .segment      (segment),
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

  assign lane_go = active & (group_first ? allowed : group_allowed);
  assign ending_fault = group_first ? fault : group_fault;

  always_ff @(posedge clk) begin
    if (pop && group_first) begin
      group_allowed <= allowed;
      group_fault <= fault;
    end
  end

  // Hazard against older store beats
  // A load beat usually meets the dispatch decision in its first cycle in the
  // input buffer, and its lane addresses are formed in the port cycle, which
  // has no room for compares. Every queue entry is therefore compared in the
  // dispatch cycle itself, from the buffer head and the entry registers.
  localparam int unsigned DEPTH = vlsu_pkg::STORE_QUEUE_DEPTH;

  logic [DEPTH-1:0] overlap;
  logic             hazard;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [15:0] pair;
    for (genvar l = 0; l < 4; l++) begin : g_load
      for (genvar s = 0; s < 4; s++) begin : g_store
        assign pair[4*l + s] = head_address[32*l+2 +: 13] == pending_word[52*e + 13*s +: 13]
                               && |(head_be[4*l +: 4] & pending_be[16*e + 4*s +: 4]);
      end
    end
    assign overlap[e] = pending_older[e] && |pair;
  end

  // The load may leave with the head store, which the bank then orders by
  // st_older
  assign hazard = |(overlap & ~pending_head) || (|(overlap & pending_head) && !store_dispatch);

  // Load slots per bank
  logic [31:0] bank_lanes;
  logic [2:0]  slots [8];
  logic [7:0]  bank_ready;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bank_lanes[4*b + l] = lane_go[l] && head_address[32*l+2 +: 3] == 3'(b);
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
    assign bank_ready[b] = fits || (fits_with_credit && bank_ld_credit[b]);

    // Both counts are formed ahead of the dispatch decision, which selects last
    assign slots_kept = slots[b] + {2'd0, bank_ld_credit[b]};
    assign slots_taken = slots_kept - need;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slots[b] <= 3'(vlsu_pkg::LOAD_SLOTS);
      end else begin
        slots[b] <= pop ? slots_taken : slots_kept;
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (slots[b] != 3'(vlsu_pkg::LOAD_SLOTS)) begin
        credits_full = 1'b0;
      end
    end
  end

  // Return-buffer entries
  // We count the entries on this side, and the return buffer reports each
  // release from a register, so an entry is free here one cycle after it
  // leaves. Eight entries cover that cycle at one beat a cycle.
  logic [2:0] return_next;
  logic [3:0] return_used;
  logic       return_room;

  assign return_room = !return_used[3];
  assign return_empty = return_used == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_next <= 3'd0;
      return_used <= 4'd0;
    end else begin
      return_next <= return_next + {2'd0, pop};
      return_used <= return_used + {3'd0, pop} - {3'd0, return_release};
    end
  end

  // Dispatch decision
  logic eligible;

  assign eligible = head_valid && head_seq == accept_pointer && !accept_closed;
  assign pop = eligible && return_room && !hazard && (&bank_ready);
  assign waiting = eligible && !pop;
  assign accept_end = pop && (head_last || (ending_fault && (!segment || group_last)));
  assign accept_fault = pop && group_first && fault;

  // Return-buffer entry register
  logic [1:0] field [4];

  for (genvar l = 0; l < 4; l++) begin : g_field
    assign field[l] = (head_mode == vlsu_pkg::MODE_SEG2) ? {1'b0, offset[0] ^ 1'(l % 2)} : (offset + 2'(l));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_allocate <= 1'b0;
    end else begin
      return_allocate <= pop;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= return_next;
    return_seq <= head_seq;
    return_beat <= !segment ? head_beat[1:0] : (head_mode == vlsu_pkg::MODE_SEG2) ? head_beat[2:1] : head_beat[3:2];
    return_expect <= lane_go;
    return_end <= head_last || (ending_fault && (!segment || group_last));
    for (int l = 0; l < 4; l++) begin
      return_vd[5*l +: 5] <= segment ? head_vd + {3'd0, field[l]} : head_vd;
      return_be[4*l +: 4] <= lane_go[l] ? head_be[4*l +: 4] : 4'd0;
      return_word[13*l +: 13] <= head_address[32*l+2 +: 13];
    end
  end

  // Dispatch register
  // The banks read index and tag only with a valid lane, so these follow the
  // head beat on every cycle and the decision drives the valids alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ld_valid <= 32'd0;
    end else begin
      bank_ld_valid <= pop ? bank_lanes : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    bank_ld_tag <= return_next;
    for (int l = 0; l < 4; l++) begin
      bank_ld_index[10*l +: 10] <= head_address[32*l+5 +: 10];
    end
  end

endmodule
