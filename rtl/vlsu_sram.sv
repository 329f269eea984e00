// One 256x34 macro with its clock gate and the MBIST port mux
module vlsu_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mbist_select,
  input  logic        gate_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic [33:0] mbist_write_data,
  output logic [33:0] read_data
);

  logic        clock_enable;
  logic        macro_clock;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [33:0] macro_write_data;

  // Port select
  assign clock_enable = mbist_select ? mbist_enable : gate_enable;
  assign macro_enable = mbist_select ? mbist_enable : enable;
  assign macro_write = mbist_select ? mbist_write : write;
  assign macro_address = mbist_select ? mbist_address : address;
  assign macro_write_data = mbist_select ? mbist_write_data : write_data;

  // The Liberty charges clock energy on every edge, so we stop the clock
  // whenever no access can start. gate_enable is a superset of enable that is
  // decoded straight from registers, to meet the latch's setup early.
  vlsu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clock(macro_clock)
  );

  fakeram7_256x34 u_macro (
    .clk    (macro_clock),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (read_data)
  );

endmodule
