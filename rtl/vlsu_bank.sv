// One TCM bank with four load slots, four store slots, a merging write queue
// and four 256x34 macros. Lanes land in the slots at the input edge. Each cycle
// we grant the oldest ready load, read its macro and match it against the write
// queue, and in the next cycle merge the forwarded bytes, check parity and
// register the word. The head store enters the write queue once no older load
// to its word waits, and the queue drains into idle macros, by read-modify-write
// for partial words.
module vlsu_bank
  import vlsu_pkg::*;
#(
  parameter int unsigned WQ_DEPTH = WQ_DEPTH_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [3:0]   ld_valid,
  input  logic [39:0]  ld_index,
  input  logic [2:0]   ld_tag,
  input  logic [3:0]   st_valid,
  input  logic [39:0]  st_index,
  input  logic [127:0] st_data,
  input  logic [15:0]  st_be,
  input  logic         st_older,
  input  logic         parity_inject,
  output logic         rsp_valid,
  output logic [2:0]   rsp_tag,
  output logic [1:0]   rsp_lane,
  output logic [31:0]  rsp_data,
  output logic         rsp_error,
  output logic         ld_credit,
  output logic         st_credit,
  output logic         wq_empty,
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int unsigned COUNT_WIDTH = $clog2(WQ_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] QUEUE_FULL = COUNT_WIDTH'(WQ_DEPTH);
  localparam logic [COUNT_WIDTH-1:0] DRAIN_FIRST = COUNT_WIDTH'((3 * WQ_DEPTH) / 4);

  // The chains are stitched after placement.
  assign scan_out = 2'b00;

  // verilator lint_off UNUSEDSIGNAL
  logic test_unused;
  assign test_unused = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

  // State

  // Load slots
  logic [3:0]       load_valid;
  logic [9:0]       load_index [4];
  logic [2:0]       load_tag [4];
  logic [1:0]       load_lane [4];
  logic [3:0]       load_older [4];

  // Store slots, a queue with the oldest at position 0
  logic [3:0]       store_valid;
  logic [9:0]       store_index [4];
  logic [31:0]      store_data [4];
  logic [3:0]       store_be [4];
  logic [3:0]       store_inject;
  logic [3:0]       store_before_load [4];

  // Write queue
  logic [WQ_DEPTH-1:0] wq_valid;
  logic [9:0]          wq_index [WQ_DEPTH];
  logic [31:0]         wq_data [WQ_DEPTH];
  logic [3:0]          wq_be [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] wq_inject;
  logic [COUNT_WIDTH-1:0] wq_count;

  // Next drain candidate
  logic                candidate_valid;
  logic [WQ_DEPTH-1:0] candidate_entry;
  logic [1:0]          candidate_macro;
  logic [7:0]          candidate_row;
  logic                candidate_full;

  // Read-modify-write in its write cycle
  logic                rmw_valid;
  logic [WQ_DEPTH-1:0] rmw_entry;
  logic [1:0]          rmw_macro;
  logic [7:0]          rmw_row;

  // Read stage
  logic                read_valid;
  logic [2:0]          read_tag;
  logic [1:0]          read_lane;
  logic [1:0]          read_macro;
  logic [WQ_DEPTH-1:0] read_forward;

  logic mbist_select;

  // Slot order checks

  logic [3:0] load_store_same [4];
  logic       head_blocked;
  logic       store_enter;
  logic       drain_first;
  logic [3:0] store_wait;
  logic [3:0] macro_busy;
  logic [3:0] macro_reserved;
  logic       drain_reserve;
  logic       drain_yield;
  logic       drain_issue;
  logic       load_deferred;
  logic [3:0] load_ready;
  logic [3:0] load_grant;
  logic       grant_any;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        load_store_same[i][j] = load_index[i] == store_index[j];
      end
    end
  end

  // Head store against older loads
  always_comb begin
    head_blocked = 1'b0;
    for (int i = 0; i < 4; i++) begin
      head_blocked |= load_valid[i] & load_store_same[i][0] & ~store_before_load[0][i];
    end
  end

  assign store_enter = store_valid[0] & ~head_blocked & (wq_count != QUEUE_FULL);
  assign drain_first = wq_count >= DRAIN_FIRST;

  // A load may go in the cycle in which its only older store to the word
  // enters the queue, because the forward then points at that store's entry.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      store_wait[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (store_valid[j] && load_store_same[i][j] && store_before_load[j][i]) begin
          if (j != 0 || !store_enter) begin
            store_wait[i] = 1'b1;
          end
        end
      end
      macro_busy[i] = rmw_valid & (load_index[i][1:0] == rmw_macro);
      macro_reserved[i] = drain_reserve & candidate_valid & (load_index[i][1:0] == candidate_macro);
      load_ready[i] = load_valid[i] & ~store_wait[i] & ~macro_busy[i] & ~macro_reserved[i];
    end
  end

  // Under a stream of partial stores to one macro the drain would hold that
  // macro for good, so after a drain op that kept a load out we give loads
  // the first turn until one is granted.
  assign load_deferred = |(load_valid & ~store_wait & ~macro_busy & macro_reserved);
  assign drain_reserve = drain_first & ~drain_yield;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_yield <= 1'b0;
    end else if (drain_yield) begin
      drain_yield <= ~grant_any;
    end else begin
      drain_yield <= drain_issue & load_deferred;
    end
  end

  // Oldest ready load
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_grant[i] = load_ready[i];
      for (int k = 0; k < 4; k++) begin
        if (k != i && load_ready[k] && load_older[k][i]) begin
          load_grant[i] = 1'b0;
        end
      end
    end
  end

  assign grant_any = |load_grant;

  logic [9:0] grant_index;
  logic [2:0] grant_tag;
  logic [1:0] grant_lane;
  logic       grant_head_same;

  always_comb begin
    grant_index = '0;
    grant_tag = '0;
    grant_lane = '0;
    grant_head_same = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (load_grant[i]) begin
        grant_index |= load_index[i];
        grant_tag |= load_tag[i];
        grant_lane |= load_lane[i];
        grant_head_same |= load_store_same[i][0];
      end
    end
  end

  // Write-queue match

  logic [WQ_DEPTH-1:0] load_match [4];
  logic [WQ_DEPTH-1:0] grant_match;
  logic [WQ_DEPTH-1:0] head_match;
  logic                head_hit;
  logic [WQ_DEPTH-1:0] free_first;
  logic [WQ_DEPTH-1:0] store_merge;
  logic [WQ_DEPTH-1:0] store_alloc;
  logic [WQ_DEPTH-1:0] forward_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < WQ_DEPTH; e++) begin
        load_match[i][e] = wq_valid[e] & (wq_index[e] == load_index[i]);
      end
    end
    grant_match = '0;
    for (int i = 0; i < 4; i++) begin
      if (load_grant[i]) begin
        grant_match |= load_match[i];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < WQ_DEPTH; e++) begin
      head_match[e] = wq_valid[e] & (wq_index[e] == store_index[0]);
    end
  end

  assign head_hit = |head_match;

  // Lowest free entry
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      free_first[e] = ~wq_valid[e] & ~lower_free;
      lower_free |= ~wq_valid[e];
    end
  end

  assign store_merge = store_enter ? head_match : '0;
  assign store_alloc = (store_enter & ~head_hit) ? free_first : '0;
  assign forward_next = grant_match | ((store_enter & grant_head_same) ? store_alloc : '0);

  // Drain

  logic [3:0] load_on_macro;
  logic       plain_write;
  logic       rmw_start;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      load_on_macro[m] = grant_any & (grant_index[1:0] == 2'(m));
    end
  end

  assign drain_issue = candidate_valid
                     & ~(rmw_valid & (rmw_macro == candidate_macro))
                     & (drain_reserve | ~load_on_macro[candidate_macro]);
  assign plain_write = drain_issue & candidate_full;
  assign rmw_start = drain_issue & ~candidate_full;

  // Candidate data, for a plain write
  logic [31:0] candidate_data;
  logic        candidate_inject;
  logic [33:0] plain_word;

  always_comb begin
    candidate_data = '0;
    candidate_inject = 1'b0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (candidate_entry[e]) begin
        candidate_data |= wq_data[e];
        candidate_inject |= wq_inject[e];
      end
    end
    plain_word[31:0] = candidate_data;
    plain_word[32] = (^candidate_data[15:0]) ^ candidate_inject;
    plain_word[33] = (^candidate_data[31:16]) ^ candidate_inject;
  end

  // Read-modify-write merge
  logic [135:0] read_data;
  logic [33:0]  rmw_old;
  logic [31:0]  rmw_data;
  logic [3:0]   rmw_be;
  logic         rmw_inject;
  logic [33:0]  rmw_word;

  always_comb begin
    rmw_data = '0;
    rmw_be = '0;
    rmw_inject = 1'b0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (rmw_entry[e]) begin
        rmw_data |= wq_data[e];
        rmw_be |= wq_be[e];
        rmw_inject |= wq_inject[e];
      end
    end
    rmw_old = read_data[34*rmw_macro +: 34];
    for (int b = 0; b < 4; b++) begin
      rmw_word[8*b +: 8] = rmw_be[b] ? rmw_data[8*b +: 8] : rmw_old[8*b +: 8];
    end

    // A halfword that the store covers only in part keeps a bad parity bit
    // inverted, so the next load still sees the error.
    for (int h = 0; h < 2; h++) begin
      rmw_word[32+h] = (^rmw_word[16*h +: 16])
                     ^ (rmw_inject
                        | ((^{rmw_old[32+h], rmw_old[16*h +: 16]}) & ~(rmw_be[2*h] & rmw_be[2*h+1])));
    end
  end

  // Entries freed by this cycle's writes. An entry that takes a store at the
  // edge of its own write stays, since the word written lacks that store.
  logic [WQ_DEPTH-1:0] wq_free;
  logic                free_plain;
  logic                free_rmw;

  assign wq_free = ((plain_write ? candidate_entry : '0) | (rmw_valid ? rmw_entry : '0)) & ~store_merge;
  assign free_plain = plain_write & ~|(candidate_entry & store_merge);
  assign free_rmw = rmw_valid & ~|(rmw_entry & store_merge);

  // Next candidate: any entry but the present candidate and the one being
  // written back, preferring macros that no load slot and no candidate need.
  logic [3:0]          macro_wanted;
  logic [WQ_DEPTH-1:0] eligible;
  logic [WQ_DEPTH-1:0] preferred;
  logic [WQ_DEPTH-1:0] pick;
  logic                pick_valid;
  logic [9:0]          pick_index;
  logic                pick_full;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_wanted[m] = candidate_valid & (candidate_macro == 2'(m));
      for (int i = 0; i < 4; i++) begin
        macro_wanted[m] |= load_valid[i] & (load_index[i][1:0] == 2'(m));
      end
    end
    for (int e = 0; e < WQ_DEPTH; e++) begin
      eligible[e] = wq_valid[e] & ~(candidate_valid & candidate_entry[e]) & ~(rmw_valid & rmw_entry[e]);
      preferred[e] = eligible[e] & ~macro_wanted[wq_index[e][1:0]];
    end
  end

  always_comb begin
    logic [WQ_DEPTH-1:0] source;
    logic                lower;
    source = (|preferred) ? preferred : eligible;
    lower = 1'b0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      pick[e] = source[e] & ~lower;
      lower |= source[e];
    end
    pick_valid = |eligible;
    pick_index = '0;
    pick_full = 1'b0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (pick[e]) begin
        pick_index |= wq_index[e];
        pick_full |= &wq_be[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (pick_valid) begin
      candidate_valid <= 1'b1;
    end else if (drain_issue) begin
      candidate_valid <= 1'b0;
    end
  end

  // A partial candidate that fills up before it issues still drains by
  // read-modify-write, which is correct, so the full flag is not refreshed.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      candidate_entry <= pick;
      candidate_macro <= pick_index[1:0];
      candidate_row <= pick_index[9:2];
      candidate_full <= pick_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
    end else begin
      rmw_valid <= rmw_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_start) begin
      rmw_entry <= candidate_entry;
      rmw_macro <= candidate_macro;
      rmw_row <= candidate_row;
    end
  end

  // Write queue update

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_valid <= '0;
      wq_count <= '0;
    end else begin
      wq_valid <= (wq_valid & ~wq_free) | store_alloc;
      wq_count <= wq_count + COUNT_WIDTH'(|store_alloc) - COUNT_WIDTH'(free_plain) - COUNT_WIDTH'(free_rmw);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (store_alloc[e]) begin
        wq_index[e] <= store_index[0];
        wq_be[e] <= store_be[0];
        wq_inject[e] <= store_inject[0];
      end else if (store_merge[e]) begin
        wq_be[e] <= wq_be[e] | store_be[0];
        wq_inject[e] <= wq_inject[e] | store_inject[0];
      end
      for (int b = 0; b < 4; b++) begin
        if (store_alloc[e] || (store_merge[e] && store_be[0][b])) begin
          wq_data[e][8*b +: 8] <= store_data[0][8*b +: 8];
        end
      end
    end
  end

  // Slot fill

  logic [1:0] load_lane_rank [4];
  logic [1:0] store_lane_rank [4];
  logic [1:0] load_free_rank [4];
  logic [3:0] load_fill;
  logic [1:0] load_fill_lane [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      load_lane_rank[l] = '0;
      store_lane_rank[l] = '0;
      for (int k = 0; k < l; k++) begin
        load_lane_rank[l] += 2'(ld_valid[k]);
        store_lane_rank[l] += 2'(st_valid[k]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      load_free_rank[i] = '0;
      for (int k = 0; k < i; k++) begin
        load_free_rank[i] += {1'b0, ~load_valid[k]};
      end
    end
  end

  // The k-th free slot takes the k-th valid lane. Credits keep the lanes
  // within the free slots.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_fill[i] = 1'b0;
      load_fill_lane[i] = '0;
      for (int l = 0; l < 4; l++) begin
        if (!load_valid[i] && ld_valid[l] && load_lane_rank[l] == load_free_rank[i]) begin
          load_fill[i] = 1'b1;
          load_fill_lane[i] |= 2'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= (load_valid & ~load_grant) | load_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load_fill[i]) begin
        load_index[i] <= ld_index[10*load_fill_lane[i] +: 10];
        load_tag[i] <= ld_tag;
        load_lane[i] <= load_fill_lane[i];
      end
    end
  end

  // Lanes of one beat are equal in age, so we order them by lane.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (load_fill[i] && load_fill[k]) begin
          load_older[i][k] <= load_fill_lane[i] < load_fill_lane[k];
        end else if (load_fill[i]) begin
          load_older[i][k] <= 1'b0;
        end else if (load_fill[k]) begin
          load_older[i][k] <= 1'b1;
        end
      end
    end
  end

  // Store queue shift and push
  logic [3:0] store_kept;
  logic [3:0] store_fill;
  logic [1:0] store_fill_lane [4];
  logic [2:0] kept_count;

  assign store_kept = store_enter ? {1'b0, store_valid[3:1]} : store_valid;

  always_comb begin
    kept_count = '0;
    for (int j = 0; j < 4; j++) begin
      kept_count += 3'(store_kept[j]);
    end
    for (int j = 0; j < 4; j++) begin
      store_fill[j] = 1'b0;
      store_fill_lane[j] = '0;
      for (int l = 0; l < 4; l++) begin
        if (st_valid[l] && 3'(store_lane_rank[l]) + kept_count == 3'(j)) begin
          store_fill[j] = 1'b1;
          store_fill_lane[j] |= 2'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= store_kept | store_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (store_fill[j]) begin
        store_index[j] <= st_index[10*store_fill_lane[j] +: 10];
        store_data[j] <= st_data[32*store_fill_lane[j] +: 32];
        store_be[j] <= st_be[4*store_fill_lane[j] +: 4];
        store_inject[j] <= parity_inject;
      end else if (store_enter && j < 3) begin
        store_index[j] <= store_index[j+1];
        store_data[j] <= store_data[j+1];
        store_be[j] <= store_be[j+1];
        store_inject[j] <= store_inject[j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (store_fill[j] && load_fill[i]) begin
          store_before_load[j][i] <= st_older;
        end else if (load_fill[i]) begin
          store_before_load[j][i] <= 1'b1;
        end else if (store_fill[j]) begin
          store_before_load[j][i] <= 1'b0;
        end else if (store_enter && j < 3) begin
          store_before_load[j][i] <= store_before_load[j+1][i];
        end
      end
    end
  end

  // Macros

  logic [3:0]  mbist_enable;
  logic        mbist_write;
  logic [7:0]  mbist_address;
  logic [33:0] mbist_write_data;

  // Held by case analysis in the functional modes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_select <= 1'b0;
    end else begin
      mbist_select <= mbist_run;
    end
  end

  vlsu_bank_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .select    (mbist_select),
    .run       (mbist_run),
    .read_data (read_data),
    .enable    (mbist_enable),
    .write     (mbist_write),
    .address   (mbist_address),
    .write_data(mbist_write_data),
    .done      (mbist_done),
    .fail      (mbist_fail)
  );

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        rmw_here;
    logic        drain_here;
    logic        gate_enable;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [33:0] write_data;

    assign rmw_here = rmw_valid & (rmw_macro == 2'(m));
    assign drain_here = drain_issue & (candidate_macro == 2'(m));
    assign gate_enable = macro_wanted[m] | rmw_here;
    assign enable = load_on_macro[m] | rmw_here | drain_here;
    assign write = rmw_here | (drain_here & candidate_full);
    assign address = load_on_macro[m] ? grant_index[9:2] : (rmw_here ? rmw_row : candidate_row);
    assign write_data = rmw_here ? rmw_word : plain_word;

    vlsu_sram u_sram (
      .clk             (clk),
      .scan_en         (scan_en),
      .mbist_select    (mbist_select),
      .gate_enable     (gate_enable),
      .enable          (enable),
      .write           (write),
      .address         (address),
      .write_data      (write_data),
      .mbist_enable    (mbist_enable[m]),
      .mbist_write     (mbist_write),
      .mbist_address   (mbist_address),
      .mbist_write_data(mbist_write_data),
      .read_data       (read_data[34*m +: 34])
    );
  end

  // Read stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      read_tag <= grant_tag;
      read_lane <= grant_lane;
      read_macro <= grant_index[1:0];
      read_forward <= forward_next;
    end
  end

  logic [33:0] read_word;
  logic [31:0] forward_data;
  logic [3:0]  forward_be;
  logic [31:0] merged_word;
  logic        parity_error;

  always_comb begin
    read_word = read_data[34*read_macro +: 34];
    forward_data = '0;
    forward_be = '0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (read_forward[e]) begin
        forward_data |= wq_data[e];
        forward_be |= wq_be[e];
      end
    end
    for (int b = 0; b < 4; b++) begin
      merged_word[8*b +: 8] = forward_be[b] ? forward_data[8*b +: 8] : read_word[8*b +: 8];
    end
    parity_error = 1'b0;
    for (int h = 0; h < 2; h++) begin
      if (^{read_word[32+h], read_word[16*h +: 16]}) begin
        parity_error |= ~(forward_be[2*h] & forward_be[2*h+1]);
      end
    end
  end

  // Outputs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_lane <= '0;
      rsp_data <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= read_valid;
      rsp_tag <= read_valid ? read_tag : '0;
      rsp_lane <= read_valid ? read_lane : '0;
      rsp_data <= read_valid ? merged_word : '0;
      rsp_error <= read_valid & parity_error;
    end
  end

  // A load leaves its slot at the edge that starts its read, so the read
  // stage valid is the load credit.
  assign ld_credit = read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_credit <= 1'b0;
      wq_empty <= 1'b1;
    end else begin
      st_credit <= store_enter;
      wq_empty <= ~|load_valid & ~|store_valid & ~|wq_valid & ~|ld_valid & ~|st_valid;
    end
  end

endmodule
