# Constraints for the layout flow: the functional mode with scan_en released.
source constraints/func.sdc

# Release scan_en so that placement and repair also see the shift paths, which then get their hold
# buffers. Sign-off holds it at 0 in func and times it in shift, where it switches.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_io -max 2500 [get_ports scan_en]
set_input_delay {*}$core_io -min 0 [get_ports scan_en]

# scan_en switches only between shift and capture, with both clocks at the 5 ns shift period, so its
# paths get five core cycles (4,445 ps) for setup and keep the hold check at the launch edge.
set_multicycle_path -setup -start 5 -from [get_ports scan_en]
set_multicycle_path -hold -start 4 -from [get_ports scan_en]
