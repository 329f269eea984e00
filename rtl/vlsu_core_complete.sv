// In-order completion over both ports, fault report and flush.
//
// Loads mark their tag done when their ending beat leaves the return buffer,
// stores when their ending beat is dispatched. The completion pointer walks
// the tags in order and gives one completion a cycle. It stops after the held
// fault until req_flush, which then restarts acceptance at the faulting tag.
// Each completion goes from the pointer straight into the port registers, so
// a load completes one cycle after its last response beat.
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
  logic [15:0] pointer_onehot;
  logic        at_pointer;
  logic        faulting;
  logic        fault_ready;
  logic        waiting_flush;

  // The pointer is also kept one-hot, so the completion decision is a flat
  // and-or of registers ahead of its crossing to the port registers.
  assign flush = req_flush && waiting_flush;
  assign at_pointer = |(done & pointer_onehot);
  assign faulting = fault_valid && fault_seq == pointer;

  // A faulting instruction completes one cycle after it is done, from the
  // fault_ready register. Its details then reach the port registers under a
  // registered select, since they start at the west edge and would otherwise
  // wait on the completion decision.
  assign complete = at_pointer && !waiting_flush && (!faulting || fault_ready);

  assign load_set = load_done ? (16'd1 << load_seq) : 16'd0;
  assign store_set = store_done ? (16'd1 << store_seq) : 16'd0;
  assign clear = complete ? pointer_onehot : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 16'd0;
      pointer <= 4'd0;
      pointer_onehot <= 16'd1;
      fault_ready <= 1'b0;
      waiting_flush <= 1'b0;
    end else if (flush) begin
      done <= 16'd0;
      pointer <= fault_seq;
      pointer_onehot <= 16'd1 << fault_seq;
      fault_ready <= 1'b0;
      waiting_flush <= 1'b0;
    end else begin
      done <= (done | load_set | store_set) & ~clear;
      if (complete && !faulting) begin
        pointer <= pointer + 4'd1;
        pointer_onehot <= {pointer_onehot[14:0], pointer_onehot[15]};
      end
      fault_ready <= faulting && at_pointer && !waiting_flush && !fault_ready;
      waiting_flush <= waiting_flush || fault_ready;
    end
  end

  always_ff @(posedge clk) begin
    store <= (store & ~load_set) | store_set;
    error <= (error & ~store_set & ~load_set) | (load_error ? load_set : 16'd0);
  end

  // Completion register
  // The layout holds these registers at the east edge, so the completion
  // decision crosses the block in this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !complete) begin
      cpl_valid <= 1'b0;
      cpl_seq <= 4'd0;
      cpl_store <= 1'b0;
      cpl_error <= 1'b0;
    end else begin
      cpl_valid <= 1'b1;
      cpl_seq <= pointer;
      cpl_store <= |(store & pointer_onehot);
      cpl_error <= |(error & pointer_onehot);
    end
  end

  // Fault details
  // fault_ready implies complete, so these stay 0 while cpl_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n || !fault_ready) begin
      cpl_fault <= 1'b0;
      cpl_cause <= 2'd0;
      cpl_element <= 6'd0;
      cpl_address <= 32'd0;
    end else begin
      cpl_fault <= 1'b1;
      cpl_cause <= fault_cause;
      cpl_element <= fault_element;
      cpl_address <= fault_address;
    end
  end

  // Raised with the fault completion at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_pending <= 1'b0;
    end else begin
      fault_pending <= (waiting_flush || fault_ready) && !flush;
    end
  end

endmodule
