// Four-state reset bench: RTL of the top, the macro model, the kit cells it instantiates and the bench
rtl/vlsu_pkg.sv
rtl/vlsu.sv
rtl/vlsu_core.sv
rtl/vlsu_core_input.sv
rtl/vlsu_core_check.sv
rtl/vlsu_core_order.sv
rtl/vlsu_core_load_dispatch.sv
rtl/vlsu_core_store_queue.sv
rtl/vlsu_core_return.sv
rtl/vlsu_core_complete.sv
rtl/vlsu_csr.sv
rtl/vlsu_tap.sv
rtl/vlsu_mbist_ctrl.sv
rtl/vlsu_reset_sync.sv
rtl/vlsu_sync.sv
rtl/vlsu_bank.sv
rtl/vlsu_bank_mbist.sv
rtl/vlsu_sram.sv
rtl/vlsu_clock_gate.sv
tb/models/fakeram7_256x34.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/reset_x/vlsu_reset_x_tb.sv
