# Top-level constraints for every mode (ps, fF)
#
# The mode file sets mode before it sources this one. In the layout's mode,
# flow, scan_en and test_mode stay free, so that shift paths are repaired on the
# functional clock tree.

set scan [expr {$mode in {shift capture}}]

# clk
# The speed grade's own file sets the functional period and the port budgets.
set clk_period [expr {$scan ? 10000.0 : $func_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# The MBIST run register's flop may have only an inverted output, so the value
# given to its pin follows the pin's name.
set run_pin [get_pins -of_objects [get_cells u_mbist.run_q*] -filter {direction == output}]
set run_off [string match *QN [get_full_name $run_pin]]
set run_on [expr {!$run_off}]
switch $mode {
  func {
    # Functional mode: scan and test logic idle
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: MBIST is off, so the banks take requests
    set_case_analysis $run_off $run_pin
  }
  mbist {
    # MBIST runs in mission mode: scan and test logic idle
    set_case_analysis 0 [get_ports test_mode]
    # MBIST mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # MBIST mode: the banks run their March engines
    set_case_analysis $run_on $run_pin
  }
  tap {
    # TAP mode: scan and test logic idle, MBIST started and read through the TAP
    set_case_analysis 0 [get_ports test_mode]
    # TAP mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: test mode with the chains shifting
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: scan muxes select the chain
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: test mode with the functional paths captured, scan_en
    # timed below
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Drivers and loads
# The timing views leave the drivers out, since a view would count the clock
# port's driver into every arc.
if {![info exists views]} {
  set views 0
}
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation; the banks' views carry every corner, so 5% holds for them
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_tck [at_mean_arrival tck]

# West edge: load and store beats, flush
set request_in [get_ports {ld_req_valid ld_req_seq* ld_req_beat* ld_req_last ld_req_mode* ld_req_eew* ld_req_vd* ld_req_base* ld_req_offset* ld_req_be* st_req_valid st_req_seq* st_req_beat* st_req_last st_req_mode* st_req_eew* st_req_base* st_req_offset* st_req_be* st_req_data* req_flush}]
set request_out [get_ports {ld_req_ready st_req_ready}]
set request_delay [expr {$scan ? 5000 : $request_budget}]
set_input_delay {*}$at_clk -max $request_delay $request_in
set_input_delay {*}$at_clk -min 0 $request_in
set_output_delay {*}$at_clk -max $request_delay $request_out
set_output_delay {*}$at_clk -min 0 $request_out

# West edge: register port
set csr_in [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_out [get_ports {csr_ack csr_rdata*}]
set csr_delay [expr {$scan ? 5000 : $csr_budget}]
set_input_delay {*}$at_clk -max $csr_delay $csr_in
set_input_delay {*}$at_clk -min 0 $csr_in
set_output_delay {*}$at_clk -max $csr_delay $csr_out
set_output_delay {*}$at_clk -min 0 $csr_out

# East edge: load data and completion
set east_out [get_ports {ld_rsp_* cpl_*}]
set east_delay [expr {$scan ? 5000 : $east_budget}]
set_output_delay {*}$at_clk -max $east_delay $east_out
set_output_delay {*}$at_clk -min 0 $east_out

# Scan pins, at half the period of the clock that runs
set scan_delay [expr {$clk_period / 2}]
set_input_delay {*}$at_clk -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$at_clk -min 0 [get_ports scan_in*]
set_output_delay {*}$at_clk -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

# Outside the scan modes scan_en is held at 0, so every scan mux selects its
# functional input and the chain ports carry no data: their setup paths at the
# functional period are false. Hold stays checked.
if {$mode in {func mbist tap}} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Test controls, free in the layout's mode only. scan_en switches every scan
# mux at half the period, while test_mode is held through a whole test and is
# timed from the clock edge.
if {$mode eq "flow"} {
  set_input_delay {*}$at_clk -max $scan_delay [get_ports scan_en]
  set_input_delay {*}$at_clk -min 0 [get_ports scan_en]
  set_input_delay {*}$at_clk -max 0 [get_ports test_mode]
  set_input_delay {*}$at_clk -min 0 [get_ports test_mode]
  # The layout runs at the functional period, but scan_en and the chain pins
  # only switch in shift, at 100 MHz. Nine functional cycles (8.4 ns or more)
  # stand for the shift period, so that repair builds their trees without
  # chasing a functional budget that no mode has. Hold stays at the same edge.
  set_multicycle_path -setup 9 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -hold 8 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]
}

# scan_en in capture, at half the test period. Its switch into and out of
# shift reaches every SE pin, the banks' scan_en pins and the macro clock
# gates' test enables, so setup and hold are checked here and not held
# constant.
if {$mode eq "capture"} {
  set_input_delay {*}$at_clk -max $scan_delay [get_ports scan_en]
  set_input_delay {*}$at_clk -min 0 [get_ports scan_en]
}

# In test mode rst_n passes the reset synchronizer through its flops' own clear
# and set, which the timers do not follow as data paths; the tester holds rst_n
# through a capture pattern. It is an ordinary input of the scan modes.
if {$scan} {
  set_input_delay {*}$at_clk -max 5000 [get_ports rst_n]
  set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
  # In test mode the synchronizer flops follow rst_n through their clear and
  # set, which change together in opposite directions: the clear releases as
  # the set asserts, and the set releases as the clear asserts. Whichever pin
  # releases, the other one already holds the flop, so neither recovery nor
  # removal can decide its state.
  set_false_path -to [get_pins {u_reset_sync.u_first/RESETN u_reset_sync.u_second/RESETN}]
  set_false_path -to [get_pins {u_reset_sync.u_first/SETN u_reset_sync.u_second/SETN}]
}

# TAP pins, at half the tck period. trst_n asserts asynchronously; its release
# is timed against tck like the other TAP inputs.
set_input_delay {*}$at_tck -max 10000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi trst_n}]
# The tdo flop takes the falling edge half a cycle after trst_n is released,
# but its value is read only in Shift-IR and Shift-DR, which the TAP reaches
# four rising edges after Test-Logic-Reset at the earliest
set_false_path -from [get_ports trst_n] -to [get_pins u_tap.tdo_q*/RESETN]

# tdo is launched on the falling edge of tck, as IEEE 1149.1 has it, so its
# half-period budget counts from that edge; from the rising edge it leaves no time
set_output_delay {*}$at_tck -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$at_tck -clock_fall -min 0 [get_ports tdo]

# Crossings between clk and tck. Both directions go through synchronizers, so
# each path only needs to settle within one clk period and has no hold check.
set max_delay $func_period
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck to clk: synchronized, no hold relation between the clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk to tck: synchronized handshake, bounded as the crossing above
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk to tck: synchronized, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# rst_n asserts asynchronously and is released through the reset
# synchronizer. Outside test mode its paths start at the clk edge and are
# bounded to one clk period, with no hold check.
if {!$scan} {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_max_delay $max_delay -ignore_clock_latency -from [get_ports rst_n]
  # rst_n has no clock outside test mode, so there is no hold relation
  set_false_path -hold -from [get_ports rst_n]
}
