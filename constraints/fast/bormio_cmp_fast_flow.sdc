source [file join [file dirname [info script]] bormio_cmp_fast_func.sdc]

# SCAN ENABLE
# The layout frees the scan enable, so that hold on the shift paths is repaired with the functional paths.
unset_case_analysis [get_ports scan_en]
# The scan enable settles over several slow shift cycles, so only its hold is timed in the layout.
set_false_path -setup -from [get_ports scan_en]
