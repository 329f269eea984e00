// Beat address check: first faulting element, its cause and the address of
// its lane with the small correction that gives the element's address.
module vlsu_core_check (
  input  logic [1:0]   mode,
  input  logic         segment,
  input  logic [3:0]   beat,
  input  logic [1:0]   eew,
  input  logic [15:0]  be,
  input  logic [127:0] address,
  input  logic [7:0]   lane_cause,
  output logic [3:0]   active,
  output logic [3:0]   allowed,
  output logic         fault,
  output logic [1:0]   cause,
  output logic [5:0]   element,
  output logic [31:0]  lane_address,
  output logic [5:0]   address_delta
);

  logic [3:0]  faulting;
  logic [1:0]  lane;
  logic [1:0]  first_byte;
  logic [2:0]  lane_be;
  logic [5:0]  byte_index;
  logic [3:0]  beat_byte;
  logic [3:0]  element_mask;
  logic [1:0]  group;
  logic [4:0]  field_offset;
  logic [5:0]  unit_delta;
  logic        word_element;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign active[l] = |be[4*l +: 4];
    assign faulting[l] = active[l] && lane_cause[2*l +: 2] != vlsu_pkg::CAUSE_NONE;
  end

  // Lanes below the first faulting one
  assign allowed[0] = !faulting[0];
  assign allowed[1] = !faulting[0] && !faulting[1];
  assign allowed[2] = !faulting[0] && !faulting[1] && !faulting[2];
  assign allowed[3] = !(|faulting);
  assign fault = |faulting;

  always_comb begin
    if (faulting[0]) begin
      lane = 2'd0;
    end else if (faulting[1]) begin
      lane = 2'd1;
    end else if (faulting[2]) begin
      lane = 2'd2;
    end else begin
      lane = 2'd3;
    end
  end

  assign cause = fault ? lane_cause[2*lane +: 2] : vlsu_pkg::CAUSE_NONE;
  assign lane_be = be[4*lane +: 3];
  assign lane_address = address[32*lane +: 32];

  always_comb begin
    if (lane_be[0]) begin
      first_byte = 2'd0;
    end else if (lane_be[1]) begin
      first_byte = 2'd1;
    end else if (lane_be[2]) begin
      first_byte = 2'd2;
    end else begin
      first_byte = 2'd3;
    end
  end

  // Element index and address
  assign beat_byte = {lane, first_byte};
  assign byte_index = {beat[1:0], beat_byte};
  assign element_mask = 4'((5'd1 << eew) - 5'd1);
  assign group = (mode == vlsu_pkg::MODE_SEG2) ? beat[2:1] : beat[3:2];
  assign field_offset = (mode == vlsu_pkg::MODE_SEG2) ? {2'd0, lane[0], 2'd0} : {1'b0, lane, 2'd0};

  // A unit-stride element starts at or beside its lane's word
  assign unit_delta = {2'd0, beat_byte & ~element_mask} - {2'd0, lane, 2'd0};

  // Index beats and seg stores do not count bytes. Their element is lane l of
  // beat j, 4*j + l, at the lane's word. A seg store can run to beat 15, so
  // all four beat bits are kept.
  assign word_element = mode != vlsu_pkg::MODE_UNIT;

  always_comb begin
    if (!fault) begin
      element = 6'd0;
      address_delta = 6'd0;
    end else if (segment) begin
      element = {2'd0, group, lane};
      address_delta = 6'd0 - {1'b0, field_offset};
    end else if (word_element) begin
      element = {beat, lane};
      address_delta = 6'd0;
    end else begin
      element = byte_index >> eew;
      address_delta = unit_delta;
    end
  end

endmodule
