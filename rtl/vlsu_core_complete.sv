// In-order completion over both ports, fault report and flush.
//
// Loads mark their tag done when their ending beat leaves the return buffer,
// stores when their ending beat is dispatched. The completion pointer walks
// the tags in order and gives one completion a cycle. It stops after the held
// fault until req_flush, which then restarts acceptance at the faulting tag.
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

  assign flush = req_flush && fault_pending;
  assign faulting = fault_valid && fault_seq == pointer;
  assign complete = done[pointer] && !fault_pending;

  assign load_set = load_done ? (16'd1 << load_seq) : 16'd0;
  assign store_set = store_done ? (16'd1 << store_seq) : 16'd0;
  assign clear = complete ? (16'd1 << pointer) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 16'd0;
      pointer <= 4'd0;
      fault_pending <= 1'b0;
    end else if (flush) begin
      done <= 16'd0;
      pointer <= fault_seq;
      fault_pending <= 1'b0;
    end else begin
      done <= (done | load_set | store_set) & ~clear;
      pointer <= pointer + {3'd0, complete && !faulting};
      fault_pending <= fault_pending || (complete && faulting);
    end
  end

  always_ff @(posedge clk) begin
    store <= (store & ~load_set) | store_set;
    error <= (error & ~store_set & ~load_set) | (load_error ? load_set : 16'd0);
  end

  // Completion register
  always_ff @(posedge clk) begin
    if (!rst_n || !complete) begin
      cpl_valid <= 1'b0;
      cpl_seq <= 4'd0;
      cpl_store <= 1'b0;
      cpl_fault <= 1'b0;
      cpl_cause <= 2'd0;
      cpl_element <= 6'd0;
      cpl_address <= 32'd0;
      cpl_error <= 1'b0;
    end else begin
      cpl_valid <= 1'b1;
      cpl_seq <= pointer;
      cpl_store <= store[pointer];
      cpl_fault <= faulting;
      cpl_cause <= faulting ? fault_cause : 2'd0;
      cpl_element <= faulting ? fault_element : 6'd0;
      cpl_address <= faulting ? fault_address : 32'd0;
      cpl_error <= error[pointer];
    end
  end

endmodule
