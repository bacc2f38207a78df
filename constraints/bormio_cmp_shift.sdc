# CLOCKS
# The tester drives both clock pins from one 25 MHz source, so clk and pclk are timed as synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# CASE ANALYSIS
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bormio_cmp_common.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# SCAN AND FUNCTIONAL PORTS
set reset_inputs [get_ports {rst_n presetn}]
set clock_inputs [get_ports {clk pclk}]
set case_inputs [get_ports {scan_en test_mode}]
set timed_inputs [all_inputs]
foreach port [concat $reset_inputs $clock_inputs $case_inputs [get_ports {scan_in[0]}]] {
  set timed_inputs [delete_from_list $timed_inputs $port]
}
set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[0]}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set clk_outputs [all_outputs]
foreach port [concat $apb_inputs] {
  set timed_inputs [delete_from_list $timed_inputs $port]
}
foreach port [concat $apb_outputs] {
  set clk_outputs [delete_from_list $clk_outputs $port]
}
set_input_delay {*}$clk_outside -max 10.0 $timed_inputs
set_input_delay {*}$clk_outside -min 0.0 $timed_inputs
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# CROSSINGS
# The clk-side registers of the bridge take pclk data only at their functional inputs, which the
# scan enable shuts out in shift (the scan flush on the final netlist shows every flop loading its
# scan input), so their hold from pclk is not timed. The chain's own hop from pclk to clk flops
# passes the lockup latch and stays timed.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_apb_bridge.bus_*_q*/D u_apb_bridge.u_sync_clk.stage1_q*/D}]

# RESETS
# With the synchronizers bypassed, each reset pin follows its port and must settle within half a shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset assertion has no hold relation to either clock.
set_false_path -hold -from $reset_inputs
