// Request port input buffer with lane address generation.
//
// A beat taken at the port goes into a two-entry buffer whose head feeds the
// dispatch stage. We add the base to each lane offset on the port side, so the
// buffer holds the four lane addresses and their per-lane check results and
// the dispatch cycle starts from registers. The ready register is high when
// the buffer will have a free entry after this edge and the ordering unit
// allows the port to take more beats.
module vlsu_core_input #(
  parameter logic [31:0] TCM_BASE = 32'h2000_0000,
  parameter bit STORE = 1'b0,
  parameter int unsigned PAYLOAD = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               allow_next,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [3:0]         req_seq,
  input  logic [3:0]         req_beat,
  input  logic               req_last,
  input  logic [1:0]         req_mode,
  input  logic [1:0]         req_eew,
  input  logic [31:0]        req_base,
  input  logic [127:0]       req_offset,
  input  logic [15:0]        req_be,
  input  logic [PAYLOAD-1:0] req_payload,

  output logic               push,

  input  logic               pop,
  output logic               head_valid,
  output logic [3:0]         head_seq,
  output logic [3:0]         head_beat,
  output logic               head_last,
  output logic [1:0]         head_mode,
  output logic [1:0]         head_eew,
  output logic [15:0]        head_be,
  output logic [PAYLOAD-1:0] head_payload,
  output logic [127:0]       head_address,
  output logic [7:0]         head_cause
);

  localparam int unsigned ENTRY = 4 + 4 + 1 + 2 + 2 + 16 + PAYLOAD + 128 + 8;

  logic [127:0] address;
  logic [7:0]   cause;
  logic         unsupported;
  logic         index_mode;

  assign index_mode = req_mode == vlsu_pkg::MODE_INDEX;

  always_comb begin
    unsupported = (req_eew == 2'd3) || (req_mode != vlsu_pkg::MODE_UNIT && req_eew != vlsu_pkg::EEW_32);
    if (STORE) begin
      unsupported = unsupported || req_mode == vlsu_pkg::MODE_SEG2 || req_mode == vlsu_pkg::MODE_SEG4;
    end
  end

  // Indexed lanes and lanes near the base have their own adders, so the
  // mode, which arrives with the beat, selects only after the sums.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0]  unit_offset;
    logic [7:0]  seg2_offset;
    logic [7:0]  seg4_offset;
    logic [7:0]  near_offset;
    logic [1:0]  seg2_field;
    logic [1:0]  seg4_field;
    logic [31:0] near_address;
    logic [31:0] index_address;
    logic [31:0] lane_address;
    logic        in_window;
    logic        misaligned;
    logic        below_start;
    logic        above_end;
    logic [1:0]  seg_first;
    logic [1:0]  seg_last;

    assign unit_offset = {req_beat, 4'd0} + 8'(4 * lane);

    // Diagonal order: lane reads field (lane + r) mod F of segment 4q + lane
    assign seg2_field = {1'b0, req_beat[0] ^ 1'(lane % 2)};
    assign seg4_field = req_beat[1:0] + 2'(lane);
    assign seg2_offset = {req_beat[3:1], 5'd0} + 8'(8 * lane) + {4'd0, seg2_field, 2'd0};
    assign seg4_offset = {req_beat[3:2], 6'd0} + 8'(16 * lane) + {4'd0, seg4_field, 2'd0};

    always_comb begin
      if (!STORE && req_mode == vlsu_pkg::MODE_SEG2) begin
        near_offset = seg2_offset;
      end else if (!STORE && req_mode == vlsu_pkg::MODE_SEG4) begin
        near_offset = seg4_offset;
      end else begin
        near_offset = unit_offset;
      end
    end

    assign near_address = req_base + {24'd0, near_offset};
    assign index_address = req_base + req_offset[32*lane +: 32];
    assign lane_address = index_mode ? index_address : near_address;
    assign address[32*lane +: 32] = lane_address;

    // Window and alignment
    assign in_window = index_mode ? (index_address[31:15] == TCM_BASE[31:15]) : (near_address[31:15] == TCM_BASE[31:15]);
    assign misaligned = index_mode ? (lane_address[1:0] != 2'd0) : (req_base[1:0] != 2'd0);

    // A segment spans F words around the lane's word at the group's first
    // beat, so its ends are checked against the window from the low bits.
    always_comb begin
      seg_first = 2'd0;
      seg_last = 2'd0;
      if (req_mode == vlsu_pkg::MODE_SEG2) begin
        seg_first = 2'(lane % 2);
        seg_last = 2'(1 - lane % 2);
      end else if (req_mode == vlsu_pkg::MODE_SEG4) begin
        seg_first = 2'(lane);
        seg_last = 2'(3 - lane);
      end
    end

    assign below_start = (lane_address[14:4] == 11'd0) && (lane_address[3:2] < seg_first);
    assign above_end = (&lane_address[14:4]) && ({1'b0, lane_address[3:2]} + {1'b0, seg_last} > 3'd3);

    always_comb begin
      if (unsupported) begin
        cause[2*lane +: 2] = vlsu_pkg::CAUSE_UNSUPPORTED;
      end else if (misaligned) begin
        cause[2*lane +: 2] = vlsu_pkg::CAUSE_MISALIGNED;
      end else if (!in_window || (!STORE && (below_start || above_end))) begin
        cause[2*lane +: 2] = vlsu_pkg::CAUSE_WINDOW;
      end else begin
        cause[2*lane +: 2] = vlsu_pkg::CAUSE_NONE;
      end
    end
  end

  // Buffer entries
  logic [ENTRY-1:0] incoming;
  logic [ENTRY-1:0] head_entry;
  logic [ENTRY-1:0] tail_entry;
  logic             tail_valid;
  logic             head_load;
  logic             tail_load;
  logic             head_from_tail;
  logic             full_next;

  assign incoming = {req_seq, req_beat, req_last, req_mode, req_eew, req_be, req_payload, address, cause};
  assign push = req_valid && req_ready;

  assign head_from_tail = pop && tail_valid;
  assign head_load = head_from_tail || (push && (pop || !head_valid));
  assign tail_load = push && head_valid && (tail_valid || !pop);
  assign full_next = (head_valid && tail_valid && !pop) || (head_valid && !tail_valid && push && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || tail_valid || push;
      tail_valid <= (tail_valid && !pop) || tail_load;
    end
  end

  // Ready resets high, because the buffer is empty then and the top's reset
  // gate holds the port closed until the synchronizer releases. A reset value
  // of 0 would open the port one cycle after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b1;
    end else begin
      req_ready <= allow_next && !full_next && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= head_from_tail ? tail_entry : incoming;
    end
    if (tail_load) begin
      tail_entry <= incoming;
    end
  end

  assign {head_seq, head_beat, head_last, head_mode, head_eew, head_be, head_payload, head_address, head_cause} = head_entry;

endmodule
