# goral_bpr scan shift mode
set core_period 5000
set ctl_period 5000
source constraints/common.sdc

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core]
set ctl_io [at_mean_arrival ctl]

# The tester takes half of the 5 ns shift period, so every port gets 2,500 ps against the clock of the
# registers behind it. Those are ctl registers for the AXI4-Lite port, rst_ctl_n and chain 15.

# core ports
set core_inputs [get_ports {fill_valid fill_data[*] job_valid job_data[*] res_ready rst_core_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_io -max 2500 $core_inputs
set_input_delay {*}$core_io -min 0 $core_inputs

set core_outputs [get_ports {fill_ready job_ready res_valid res_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_io -max 2500 $core_outputs
set_output_delay {*}$core_io -min 0 $core_outputs

# scan_en is left free, because it switches between the shift and capture cycles, which both run at
# this period. Its paths to every SE pin and clock gate are timed as single-cycle paths against core,
# including those to ctl flops, since the two clocks share their edges in this mode.
set_input_delay {*}$core_io -max 2500 [get_ports scan_en]
set_input_delay {*}$core_io -min 0 [get_ports scan_en]

# ctl ports
set ctl_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready rst_ctl_n scan_in[15]}]
set_input_delay {*}$ctl_io -max 2500 $ctl_inputs
set_input_delay {*}$ctl_io -min 0 $ctl_inputs

set ctl_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] scan_out[15]}]
set_output_delay {*}$ctl_io -max 2500 $ctl_outputs
set_output_delay {*}$ctl_io -min 0 $ctl_outputs
