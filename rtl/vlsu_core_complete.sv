// In-order completion over both ports, fault report and flush.
//
// Loads mark their tag done when their ending beat leaves the return buffer,
// stores when their ending beat is dispatched. The completion pointer walks
// the tags in order and gives one completion a cycle. It stops after the held
// fault until req_flush, which then restarts acceptance at the faulting tag.
// Each completion is recorded here and carried to the east edge in a cycle of
// its own, so the port registers sit beside the ports.
module vlsu_core_complete (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_flush,

  input  logic        load_done,
  input  logic [3:0]  load_seq,
  input  logic        load_error,
  input  logic        store_done,
  input  logic [3:0]  store_seq,

  input  logic        fault_valid,
  input  logic [3:0]  fault_seq,
  input  logic [1:0]  fault_cause,
  input  logic [5:0]  fault_element,
  input  logic [31:0] fault_address,

  output logic        flush,
  output logic [3:0]  pointer,
  output logic        complete,
  output logic        fault_pending,

  output logic        cpl_valid,
  output logic [3:0]  cpl_seq,
  output logic        cpl_store,
  output logic        cpl_fault,
  output logic [1:0]  cpl_cause,
  output logic [5:0]  cpl_element,
  output logic [31:0] cpl_address,
  output logic        cpl_error
);

  logic [15:0] done;
  logic [15:0] store;
  logic [15:0] error;
  logic [15:0] load_set;
  logic [15:0] store_set;
  logic [15:0] clear;
  logic        faulting;
  logic        waiting_flush;

  assign flush = req_flush && waiting_flush;
  assign faulting = fault_valid && fault_seq == pointer;
  assign complete = done[pointer] && !waiting_flush;

  assign load_set = load_done ? (16'd1 << load_seq) : 16'd0;
  assign store_set = store_done ? (16'd1 << store_seq) : 16'd0;
  assign clear = complete ? (16'd1 << pointer) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 16'd0;
      pointer <= 4'd0;
      waiting_flush <= 1'b0;
    end else if (flush) begin
      done <= 16'd0;
      pointer <= fault_seq;
      waiting_flush <= 1'b0;
    end else begin
      done <= (done | load_set | store_set) & ~clear;
      pointer <= pointer + {3'd0, complete && !faulting};
      waiting_flush <= waiting_flush || (complete && faulting);
    end
  end

  always_ff @(posedge clk) begin
    store <= (store & ~load_set) | store_set;
    error <= (error & ~store_set & ~load_set) | (load_error ? load_set : 16'd0);
  end

  // Completion record
  logic        record_valid;
  logic [3:0]  record_seq;
  logic        record_store;
  logic        record_fault;
  logic [1:0]  record_cause;
  logic [5:0]  record_element;
  logic [31:0] record_address;
  logic        record_error;

  always_ff @(posedge clk) begin
    if (!rst_n || !complete) begin
      record_valid <= 1'b0;
      record_seq <= 4'd0;
      record_store <= 1'b0;
      record_fault <= 1'b0;
      record_cause <= 2'd0;
      record_element <= 6'd0;
      record_address <= 32'd0;
      record_error <= 1'b0;
    end else begin
      record_valid <= 1'b1;
      record_seq <= pointer;
      record_store <= store[pointer];
      record_fault <= faulting;
      record_cause <= faulting ? fault_cause : 2'd0;
      record_element <= faulting ? fault_element : 6'd0;
      record_address <= faulting ? fault_address : 32'd0;
      record_error <= error[pointer];
    end
  end

  // Completion register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_seq <= 4'd0;
      cpl_store <= 1'b0;
      cpl_fault <= 1'b0;
      cpl_cause <= 2'd0;
      cpl_element <= 6'd0;
      cpl_address <= 32'd0;
      cpl_error <= 1'b0;
      fault_pending <= 1'b0;
    end else begin
      cpl_valid <= record_valid;
      cpl_seq <= record_seq;
      cpl_store <= record_store;
      cpl_fault <= record_fault;
      cpl_cause <= record_cause;
      cpl_element <= record_element;
      cpl_address <= record_address;
      cpl_error <= record_error;
      fault_pending <= waiting_flush && !flush;
    end
  end

endmodule
