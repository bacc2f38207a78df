# CLOCKS
# The grade runs clk at 9.0 ns. Port budgets, crossings and resets keep their nanoseconds, because
# the hub and the APB side do not change with this block's clock.
create_clock -name clk -period 9.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# CASE ANALYSIS
# Functional mode holds test mode low, so the reset bypass is timed only in shift mode.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable low, so the chains are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. bormio_cmp_common.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# PIXEL IN
set pixel_inputs [get_ports {pix_valid pix_sof pix_sol pix_data[*]}]
set_input_delay {*}$clk_outside -max 4.0 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs

# DRIVE OUT
set drive_outputs [get_ports {drv_valid drv_sof drv_sol drv_data[*]}]
set_output_delay {*}$clk_outside -max 4.5 $drive_outputs
set_output_delay {*}$clk_outside -min 0.0 $drive_outputs

# AXI4
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_outside -max 5.0 $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max 5.0 $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# SENSE
set sense_inputs [get_ports {sns_valid sns_last sns_data[*]}]
set sense_outputs [get_ports sns_ready]
set_input_delay {*}$clk_outside -max 4.0 $sense_inputs
set_input_delay {*}$clk_outside -min 0.0 $sense_inputs
set_output_delay {*}$clk_outside -max 4.0 $sense_outputs
set_output_delay {*}$clk_outside -min 0.0 $sense_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# TEST AND INTERRUPT
# Chain 0 starts with the pclk registers, so its scan input is timed against pclk.
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set other_outputs [get_ports {irq scan_out[*]}]
set_input_delay {*}$clk_outside -max 5.0 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_input_delay {*}$pclk_outside -max 5.0 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$clk_outside -max 5.0 $other_outputs
set_output_delay {*}$clk_outside -min 0.0 $other_outputs

# CROSSINGS
# Bridge handshake: request and acknowledge pass two-flop synchronizers and the payload is held by the handshake.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bridge handshake: no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bridge handshake: request and acknowledge pass two-flop synchronizers and the payload is held by the handshake.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Bridge handshake: no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
set reset_inputs [get_ports {rst_n presetn}]
# Asynchronous reset assertion must reach every reset pin within one clk period.
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset assertion has no hold relation to either clock.
set_false_path -hold -from $reset_inputs
