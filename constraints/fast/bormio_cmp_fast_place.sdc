source [file join [file dirname [info script]] bormio_cmp_fast_flow.sdc]

# INPUT BUDGETS BEFORE THE TREE
# Placement has no tree, so the input budgets count from an ideal clock edge. After the trial tree
# each input lost 0.69 to 0.81 ns between the reference pin's late arrival and its register's early
# arrival, so placement and its repair see every functional input 0.8 ns later.
set placed_pixel_inputs [get_ports {pix_valid pix_sof pix_sol pix_data[*]}]
set placed_axi_inputs [get_ports -filter "direction == input" axi_*]
set placed_sense_inputs [get_ports {sns_valid sns_last sns_data[*]}]
set_input_delay -clock clk -max 4.8 $placed_pixel_inputs
set_input_delay -clock clk -max 5.8 $placed_axi_inputs
set_input_delay -clock clk -max 4.8 $placed_sense_inputs
