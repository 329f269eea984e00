# Bank partition constraints for every mode (ps, fF)
#
# The mode file sets mode before it sources this one. In the layout's mode,
# flow, scan_en and test_mode stay free, so that shift paths are repaired on the
# functional clock tree.

if {![info exists views]} {
  set views 0
}
set scan [expr {$mode in {shift capture}}]

# clk
# The speed grade's own file sets the functional period and the port budgets.
set clk_period [expr {$scan ? 10000.0 : $func_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# The MBIST select register's flop may have only an inverted output, so the
# value given to its pin follows the pin's name.
set select_pin [get_pins -of_objects [get_cells mbist_select*] -filter {direction == output}]
set select_off [string match *QN [get_full_name $select_pin]]
set select_on [expr {!$select_off}]
switch $mode {
  func {
    # Functional mode: scan and test logic idle
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the macro wrappers take the request path, not the March engine
    set_case_analysis $select_off $select_pin
  }
  mbist {
    # MBIST runs in mission mode: scan and test logic idle
    set_case_analysis 0 [get_ports test_mode]
    # MBIST mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # MBIST mode: the macro wrappers take the March engine's accesses
    set_case_analysis $select_on $select_pin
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
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Request lanes, store data and controls from the top's dispatch registers
set requests [get_ports {ld_valid* ld_index* ld_tag* st_valid* st_index* st_data* st_be* st_older parity_inject mbist_run scan_in*}]
set request_delay [expr {$scan ? 5000 : $request_budget}]
set_input_delay {*}$at_clk -max $request_delay $requests
set_input_delay {*}$at_clk -min 0 $requests

# Responses, credits and status to the top, all from registers
set responses [get_ports {rsp_valid rsp_tag* rsp_lane* rsp_data* rsp_error ld_credit st_credit wq_empty mbist_done mbist_fail scan_out*}]
set response_delay [expr {$scan ? 5000 : $response_budget}]
set_output_delay {*}$at_clk -max $response_delay $responses
set_output_delay {*}$at_clk -min 0 $responses

# Synchronous reset from the top's reset synchronizer
set reset_delay [expr {$scan ? 5000 : $reset_budget}]
set_input_delay {*}$at_clk -max $reset_delay [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]

# Test controls, free in the layout's mode
if {$mode eq "flow"} {
  set_input_delay {*}$at_clk -max 500 [get_ports {test_mode scan_en}]
  set_input_delay {*}$at_clk -min 0 [get_ports {test_mode scan_en}]
}

# scan_en in capture, at half the test period. Its switch into and out of
# shift reaches every SE pin and the macro clock gates' test enables, so setup
# and hold are checked here and not held constant.
if {$mode eq "capture"} {
  set_input_delay {*}$at_clk -max 5000 [get_ports scan_en]
  set_input_delay {*}$at_clk -min 0 [get_ports scan_en]
}
