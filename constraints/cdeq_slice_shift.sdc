# Slice constraints, scan shift mode

# Both clocks at the shift rate, asynchronous to each other
create_clock -name core_clk -period 4000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]
# Hold core_rst_n inactive, because the chains shift with both resets released
set_case_analysis 1 [get_ports core_rst_n]
# Hold cfg_rst_n inactive, because the chains shift with both resets released
set_case_analysis 1 [get_ports cfg_rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers outside the slice
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Loads outside the slice
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan chains 0 to 35 on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 1600 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 1600 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Scan chain 36 on cfg_clk
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[36]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[36]}]

# Other core_clk ports
set_input_delay {*}$core_outside -max 1600 [get_ports {in_valid in_data[*] pt_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*] pt_in_data[*]}]
set_output_delay {*}$core_outside -max 1600 [get_ports {out_valid out_data[*] pt_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*] pt_out_data[*]}]

# Other cfg_clk ports
set_input_delay {*}$cfg_outside -max 1600 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Crossings between the clocks
# Both clocks run at 4000 ps in this mode, so without these the timer checks the handshake and
# bank paths between them as single-cycle paths, and their hold read -151.2 ps at SS (slice route
# 2). They are the functional mode's crossings, bounded the same way and for the same reasons
# (see the flow constraints): each ends on a synchronizer's first stage or on the staging bank,
# whose source is held while it is copied. No scan chain crosses between the clocks.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_config.u_swap_req_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_config.u_swap_req_sync.stage1_q*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_swap_ack_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_swap_ack_sync.stage1_q*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_reset_flag_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_reset_flag_sync.stage1_q*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_config.u_reset_flag_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_config.u_reset_flag_sync.stage1_q*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_core_rst_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_core_rst_sync.stage1_q*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells {u_config.staging_*}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells {u_config.staging_*}]
