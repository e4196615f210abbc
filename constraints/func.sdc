# goral_bpr functional mode
set core_period 889
set ctl_period 1778
source constraints/common.sdc

# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core]
set ctl_io [at_mean_arrival ctl]

# Fill and job ports
set core_inputs [get_ports {fill_valid fill_data[*] job_valid job_data[*]}]
set_input_delay {*}$core_io -max 355 $core_inputs
set_input_delay {*}$core_io -min 0 $core_inputs

set ready_outputs [get_ports {fill_ready job_ready}]
set_output_delay {*}$core_io -max 400 $ready_outputs
set_output_delay {*}$core_io -min 0 $ready_outputs

# Result port
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_io -max 400 $result_outputs
set_output_delay {*}$core_io -min 0 $result_outputs

set_input_delay {*}$core_io -max 355 [get_ports res_ready]
set_input_delay {*}$core_io -min 0 [get_ports res_ready]

# AXI4-Lite port
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$ctl_io -max 890 $axi_inputs
set_input_delay {*}$ctl_io -min 0 $axi_inputs

set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$ctl_io -max 890 $axi_outputs
set_output_delay {*}$ctl_io -min 0 $axi_outputs

# Resets
# The top synchronizes rst_core_n beside the neighbour that shares it, so it leaves a core flop there
# like fill and job data. rst_ctl_n leaves the ctl synchronizer beside the AXI4-Lite master.
set_input_delay {*}$core_io -max 355 [get_ports rst_core_n]
set_input_delay {*}$core_io -min 0 [get_ports rst_core_n]
set_input_delay {*}$ctl_io -max 890 [get_ports rst_ctl_n]
set_input_delay {*}$ctl_io -min 0 [get_ports rst_ctl_n]

# Scan ports
# The top routes the scan pins beside the data ports, so chains 0 to 14 take the core budgets.
# Chain 15 holds only ctl flops and takes the AXI4-Lite budget against ctl.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_io -max 355 $core_scan_in
set_input_delay {*}$core_io -min 0 $core_scan_in
set_input_delay {*}$ctl_io -max 890 [get_ports {scan_in[15]}]
set_input_delay {*}$ctl_io -min 0 [get_ports {scan_in[15]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_io -max 400 $core_scan_out
set_output_delay {*}$core_io -min 0 $core_scan_out
set_output_delay {*}$ctl_io -max 890 [get_ports {scan_out[15]}]
set_output_delay {*}$ctl_io -min 0 [get_ports {scan_out[15]}]
