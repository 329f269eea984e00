// Request port input buffer with lane address generation.
//
// A beat taken at the port goes into a two-entry ring whose head feeds the
// dispatch stage. We add the base to each lane offset on the port side, so the
// ring holds the four lane addresses and their per-lane check results and the
// dispatch cycle starts from registers. The payload (store data or vd) is
// only carried, so it is written into the ring one cycle late from a plain
// port register. The ready register is high when the ring will have a free
// entry after this edge and the ordering unit allows the port to take more
// beats.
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

  localparam int unsigned ENTRY = 4 + 4 + 1 + 2 + 2 + 16 + 128 + 8;
  localparam logic [16:0] WINDOW = TCM_BASE[31:15];
  localparam logic [16:0] WINDOW_BELOW = TCM_BASE[31:15] - 17'd1;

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

  // Upper address terms shared by the lanes
  // A unit or seg lane adds at most 8 bits to the base, so its upper bits are
  // the base's or the base's plus one, and both window compares are formed
  // beside the lane adders.
  logic [23:0] upper_next;
  logic        base_in_window;
  logic        next_in_window;

  assign upper_next = req_base[31:8] + 24'd1;
  assign base_in_window = req_base[31:15] == WINDOW;
  assign next_in_window = upper_next[23:7] == WINDOW;

  // Each mode has its own lane adders, and the mode, which arrives with the
  // beat, selects only after the sums.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0]  unit_offset;
    logic [7:0]  seg2_offset;
    logic [7:0]  seg4_offset;
    logic [1:0]  seg2_field;
    logic [1:0]  seg4_field;
    logic [8:0]  unit_sum;
    logic [8:0]  seg2_sum;
    logic [8:0]  seg4_sum;
    logic [8:0]  near_sum;
    logic [31:0] near_address;
    logic        near_in_window;
    logic [15:0] index_low;
    logic [16:0] index_high;
    logic [31:0] index_address;
    logic        index_in_window;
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

    assign unit_sum = {1'b0, req_base[7:0]} + {1'b0, unit_offset};
    assign seg2_sum = {1'b0, req_base[7:0]} + {1'b0, seg2_offset};
    assign seg4_sum = {1'b0, req_base[7:0]} + {1'b0, seg4_offset};

    always_comb begin
      if (!STORE && req_mode == vlsu_pkg::MODE_SEG2) begin
        near_sum = seg2_sum;
      end else if (!STORE && req_mode == vlsu_pkg::MODE_SEG4) begin
        near_sum = seg4_sum;
      end else begin
        near_sum = unit_sum;
      end
    end

    assign near_address = {near_sum[8] ? upper_next : req_base[31:8], near_sum[7:0]};
    assign near_in_window = near_sum[8] ? next_in_window : base_in_window;

    // Indexed lanes add in two halves, and the carry between them picks the
    // window compare of the upper half.
    assign index_low = {1'b0, req_base[14:0]} + {1'b0, req_offset[32*lane +: 15]};
    assign index_high = req_base[31:15] + req_offset[32*lane+15 +: 17];
    assign index_address = {index_high + {16'd0, index_low[15]}, index_low[14:0]};
    assign index_in_window = index_low[15] ? (index_high == WINDOW_BELOW) : (index_high == WINDOW);

    assign address[32*lane +: 32] = index_mode ? index_address : near_address;

    // Window and alignment
    assign in_window = index_mode ? index_in_window : near_in_window;
    assign misaligned = index_mode ? (index_low[1:0] != 2'd0) : (req_base[1:0] != 2'd0);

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

    assign below_start = (near_address[14:4] == 11'd0) && (near_address[3:2] < seg_first);
    assign above_end = (&near_address[14:4]) && ({1'b0, near_address[3:2]} + {1'b0, seg_last} > 3'd3);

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

  // Ring entries
  logic [ENTRY-1:0]   incoming;
  logic [ENTRY-1:0]   entry [2];
  logic [1:0]         valid;
  logic               write_slot;
  logic               read_slot;
  logic [1:0]         count;
  logic [1:0]         count_next;

  assign incoming = {req_seq, req_beat, req_last, req_mode, req_eew, req_be, address, cause};
  assign push = req_valid && req_ready;
  assign head_valid = valid[read_slot];
  assign count = {1'b0, valid[0]} + {1'b0, valid[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_slot == 1'(i)) begin
          valid[i] <= 1'b1;
        end else if (pop && read_slot == 1'(i)) begin
          valid[i] <= 1'b0;
        end
      end
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
    end
  end

  // Ready resets high, because the ring is empty then and the top's reset
  // gate holds the port closed until the synchronizer releases. A reset value
  // of 0 would open the port one cycle after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b1;
    end else begin
      req_ready <= allow_next && count_next != 2'd2 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_slot == 1'(i)) begin
        entry[i] <= incoming;
      end
    end
  end

  assign {head_seq, head_beat, head_last, head_mode, head_eew, head_be, head_address, head_cause} = entry[read_slot];

  // Payload, written one cycle after the beat
  // The payload keeps its own copy of the read slot, because the store data
  // lies beside the store queue and a shared slot register would be pulled
  // away from the ring it steers.
  logic [PAYLOAD-1:0] payload_port;
  logic [PAYLOAD-1:0] payload [2];
  logic               payload_pending;
  logic               payload_slot;
  logic               payload_read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      payload_read_slot <= 1'b0;
    end else begin
      payload_read_slot <= payload_read_slot ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    payload_port <= req_payload;
    payload_slot <= write_slot;
    if (payload_pending) begin
      payload[payload_slot] <= payload_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_pending <= 1'b0;
    end else begin
      payload_pending <= push;
    end
  end

  assign head_payload = (payload_pending && payload_slot == payload_read_slot) ? payload_port : payload[payload_read_slot];

endmodule
