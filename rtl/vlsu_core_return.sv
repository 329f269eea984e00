// Return buffer, response crossbar and load response register.
//
// Each load beat takes the next of eight entries at dispatch, and its fields
// arrive here from the dispatch stage's register one cycle later, well before
// its first bank word. The bank words come back tagged with their entry and
// lane, so every bank response is written straight into its slot. Entries
// leave in order once all expected lanes are in. A parity error is reported
// one word a cycle: an entry with more than one bad word waits at the head
// until all but the last are reported.
module vlsu_core_return #(
  parameter logic [31:0] TCM_BASE = 32'h2000_0000
) (
  input  logic          clk,
  input  logic          rst_n,

  // Allocation, one cycle after dispatch
  input  logic          allocate,
  input  logic [2:0]    allocate_tag,
  input  logic [3:0]    allocate_seq,
  input  logic [1:0]    allocate_beat,
  input  logic [19:0]   allocate_vd,
  input  logic [15:0]   allocate_be,
  input  logic [3:0]    allocate_expect,
  input  logic          allocate_end,
  input  logic [51:0]   allocate_word,
  output logic          released,

  // Bank responses
  input  logic [7:0]    bank_rsp_valid,
  input  logic [23:0]   bank_rsp_tag,
  input  logic [15:0]   bank_rsp_lane,
  input  logic [255:0]  bank_rsp_data,
  input  logic [7:0]    bank_rsp_error,

  // Load response port
  output logic          ld_rsp_valid,
  output logic [3:0]    ld_rsp_seq,
  output logic [1:0]    ld_rsp_beat,
  output logic [19:0]   ld_rsp_vd,
  output logic [15:0]   ld_rsp_be,
  output logic [127:0]  ld_rsp_data,

  // Load completion and parity
  output logic          done,
  output logic [3:0]    done_seq,
  output logic          done_error,
  output logic          event_parity,
  output logic [31:0]   parity_address
);

  localparam int unsigned META = 4 + 2 + 20 + 16 + 1 + 52;

  logic [META-1:0] meta [8];
  logic [7:0]      occupied;
  logic [3:0]      expected [8];
  logic [3:0]      got [8];
  logic [3:0]      error [8];
  logic [3:0]      reported [8];
  logic [31:0]     data [8][4];
  logic [2:0]      head;

  // Crossbar
  logic [3:0]  write [8];
  logic [3:0]  write_error [8];
  logic [31:0] write_data [8][4];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      for (int l = 0; l < 4; l++) begin
        write[e][l] = 1'b0;
        write_error[e][l] = 1'b0;
        write_data[e][l] = 32'd0;
        for (int b = 0; b < 8; b++) begin
          if (bank_rsp_valid[b] && bank_rsp_tag[3*b +: 3] == 3'(e) && bank_rsp_lane[2*b +: 2] == 2'(l)) begin
            write[e][l] = 1'b1;
            write_error[e][l] = write_error[e][l] | bank_rsp_error[b];
            write_data[e][l] = write_data[e][l] | bank_rsp_data[32*b +: 32];
          end
        end
      end
    end
  end

  // Head entry
  logic [3:0]  head_seq;
  logic [1:0]  head_beat;
  logic [19:0] head_vd;
  logic [15:0] head_be;
  logic        head_end;
  logic [51:0] head_word;
  logic [3:0]  pending;
  logic        several;
  logic        complete;
  logic        release_head;
  logic        report;
  logic [1:0]  report_lane;
  logic [3:0]  report_mask;

  // Release terms are formed beside each entry, and the head picks one bit of
  // each, so the release decision does not wait for a wide head select.
  logic [7:0] entry_complete;
  logic [7:0] entry_several;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [3:0] entry_pending;
    assign entry_pending = error[e] & ~reported[e];
    assign entry_complete[e] = occupied[e] && got[e] == expected[e];
    assign entry_several[e] = (entry_pending[0] && (|entry_pending[3:1])) || (entry_pending[1] && (|entry_pending[3:2]))
                              || (entry_pending[2] && entry_pending[3]);
  end

  assign {head_seq, head_beat, head_vd, head_be, head_end, head_word} = meta[head];
  assign complete = entry_complete[head];
  assign pending = error[head] & ~reported[head];
  assign several = entry_several[head];
  assign release_head = complete && !several;
  assign report = complete && |pending;

  always_comb begin
    if (pending[0]) begin
      report_lane = 2'd0;
    end else if (pending[1]) begin
      report_lane = 2'd1;
    end else if (pending[2]) begin
      report_lane = 2'd2;
    end else begin
      report_lane = 2'd3;
    end
  end

  assign report_mask = 4'd1 << report_lane;

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 8'd0;
      head <= 3'd0;
      released <= 1'b0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (allocate && allocate_tag == 3'(e)) begin
          occupied[e] <= 1'b1;
        end else if (release_head && head == 3'(e)) begin
          occupied[e] <= 1'b0;
        end
      end
      head <= head + {2'd0, release_head};
      released <= release_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (allocate && allocate_tag == 3'(e)) begin
        meta[e] <= {allocate_seq, allocate_beat, allocate_vd, allocate_be, allocate_end, allocate_word};
        expected[e] <= allocate_expect;
        got[e] <= 4'd0;
        error[e] <= 4'd0;
        reported[e] <= 4'd0;
      end else begin
        got[e] <= got[e] | write[e];
        error[e] <= error[e] | (write[e] & write_error[e]);
        if (head == 3'(e) && complete && several) begin
          reported[e] <= reported[e] | report_mask;
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (write[e][l]) begin
          data[e][l] <= write_data[e][l];
        end
      end
    end
  end

  // Response register
  logic [127:0] head_data;
  logic [127:0] byte_mask;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign head_data[32*l +: 32] = data[head][l];
  end

  for (genvar k = 0; k < 16; k++) begin : g_byte
    assign byte_mask[8*k +: 8] = {8{head_be[k]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !release_head) begin
      ld_rsp_valid <= 1'b0;
      ld_rsp_seq <= 4'd0;
      ld_rsp_beat <= 2'd0;
      ld_rsp_vd <= 20'd0;
      ld_rsp_be <= 16'd0;
      ld_rsp_data <= 128'd0;
    end else begin
      ld_rsp_valid <= 1'b1;
      ld_rsp_seq <= head_seq;
      ld_rsp_beat <= head_beat;
      ld_rsp_vd <= head_vd;
      ld_rsp_be <= head_be;
      ld_rsp_data <= head_data & byte_mask;
    end
  end

  // Completion of the load and its parity flag
  logic error_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_run <= 1'b0;
    end else if (release_head) begin
      error_run <= !head_end && (error_run || |error[head]);
    end
  end

  assign done = release_head && head_end;
  assign done_seq = head_seq;
  assign done_error = error_run || |error[head];

  // The word is picked beside the return buffer and carried west to the
  // register file in a cycle of its own.
  logic        report_taken;
  logic [12:0] report_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_taken <= 1'b0;
    end else begin
      report_taken <= report;
    end
  end

  always_ff @(posedge clk) begin
    report_word <= head_word[13*report_lane +: 13];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_parity <= 1'b0;
    end else begin
      event_parity <= report_taken;
    end
  end

  // The address needs no reset of its own, because report_taken is cleared
  // by the reset and the register file takes the address only with the event.
  always_ff @(posedge clk) begin
    parity_address <= report_taken ? {TCM_BASE[31:15], report_word, 2'd0} : 32'd0;
  end

endmodule
