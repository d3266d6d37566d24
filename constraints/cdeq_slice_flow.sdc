# Slice constraints for the flow

# Core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Configuration clock, asynchronous to core_clk
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers outside the slice
# Timing views are written with ::sdc_without_drivers set, because write_timing_model would
# otherwise count the clock driver into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Loads outside the slice
set_load 5 [all_outputs]

# Slew limit
# The tile's timing view carries no slew limit on its pins, so the long nets into
# the tiles are held to the platform's 320 ps here.
set_max_transition 320 [current_design]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Sample input, south
set_input_delay {*}$core_outside -max 355 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]

# Equalized output, north
set_output_delay {*}$core_outside -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# Pass-through, west in and east out
set_input_delay {*}$core_outside -max 445 [get_ports {pt_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pt_in_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports {pt_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pt_out_data[*]}]

# Register port on cfg_clk
set_input_delay {*}$cfg_outside -max 1600 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains 0 to 35 on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
# The scan ports carry no data outside shift mode, so they get no external delay here. Their
# 1600 ps shift budgets stand in the shift mode's own file.
set_input_delay {*}$core_outside -max 0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Scan chain 36 on cfg_clk
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[36]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[36]}]

# Scan enable, free in the flow so that shift paths get hold repair
set_input_delay {*}$core_outside -max 1600 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Scan enable paths
# The sign-off modes hold scan_en constant and set ::scan_en_held, which leaves these out.
if {![info exists ::scan_en_held] || !$::scan_en_held} {
    # scan_en changes only between shift and capture, which run both clocks at the 4000 ps shift
    # period, so its paths get four periods of the capturing clock.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    # Keep the hold check of the scan_en paths at the launch edge.
    set_multicycle_path -hold 3 -from [get_ports scan_en]
    # scan_en also enables the cfg_clk chain, so it is referenced to cfg_clk as well, and each
    # register's enable is timed against its own clock only. A core_clk launch against a cfg_clk
    # capture has no common period and gave a hold check 8 ns off.
    set_input_delay {*}$cfg_outside -max 1600 -add_delay [get_ports scan_en]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
    # The enable of the core_clk registers never counts from a cfg_clk edge.
    set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    # The enable of the cfg_clk registers never counts from a core_clk edge.
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
    # The scan ports' setup is timed only in shift mode, at its 4000 ps period and 1600 ps
    # budgets, and the functional mode sets these ports false for the reasons given there. At
    # this file's 889 ps period a chain's last flop far from the west edge misses a 0 ps bound,
    # and repair at global route spent its passes on scan_out paths 414 ps short of it. Their
    # hold stays bound, so that the shift paths still get hold repair.
    set_false_path -setup -from [get_ports $core_scan_in]
    set_false_path -setup -to [get_ports $core_scan_out]
}

# Core reset, south, on core_clk
# The chip releases the core_rst_n of every slice from one core_clk edge, so that all slices
# leave reset on the same edge. The port is timed as a core_clk input to the first stage of
# the core reset synchronizer, setup and hold, with the sample inputs' budget. With 600 ps the
# 5% derates on the clock insertion left no window: hold repair at the clock tree stage
# stopped at -3.9 ps at FF with setup at SS already at -0.6 ps; with 355 ps it met hold.
set_input_delay {*}$core_outside -max 355 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Configuration reset, asynchronous
# The port is referenced to cfg_clk only so that OpenSTA times the bound below, which replaces
# the single-cycle check.
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# The port feeds only its own two-stage reset synchronizer, so it needs only to arrive within
# one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizer's first stage samples the asynchronous port, so no hold relation applies.
set_false_path -hold -from [get_ports cfg_rst_n]

# Swap request, cfg_clk to core_clk
# swap_req is a level held until its acknowledge returns and passes a two-stage synchronizer,
# so its path needs only to arrive within one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_config.u_swap_req_sync.stage1_q*/D}]
# The synchronizer's first stage samples swap_req asynchronously, so no hold relation applies.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_config.u_swap_req_sync.stage1_q*/D}]

# Swap acknowledge, core_clk to cfg_clk
# swap_ack is a level held until the request falls and passes a two-stage synchronizer,
# so its path needs only to arrive within one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_swap_ack_sync.stage1_q*/D}]
# The synchronizer's first stage samples swap_ack asynchronously, so no hold relation applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_swap_ack_sync.stage1_q*/D}]

# Core reset flag, core_clk to cfg_clk
# core_reset_flag is a level held until its echo returns and passes a two-stage synchronizer,
# so its path needs only to arrive within one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_reset_flag_sync.stage1_q*/D}]
# The synchronizer's first stage samples the flag asynchronously, so no hold relation applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_reset_flag_sync.stage1_q*/D}]

# Core reset flag echo, cfg_clk to core_clk
# The held copy of the synchronized flag is a level held until the core clears its flag and
# passes a two-stage synchronizer, so its path needs only to arrive within one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_config.u_reset_flag_sync.stage1_q*/D}]
# The synchronizer's first stage samples the echo asynchronously, so no hold relation applies.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_config.u_reset_flag_sync.stage1_q*/D}]

# CORE_IN_RESET, core_clk to cfg_clk
# The synchronized core reset is a level that lasts at least three core cycles and passes a
# two-stage synchronizer for the status register, so it needs only to arrive within one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_core_rst_sync.stage1_q*/D}]
# The synchronizer's first stage samples the reset level asynchronously, so no hold relation applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_core_rst_sync.stage1_q*/D}]

# Shadow to staging copy, cfg_clk to core_clk
# The shadow bank is stable while a swap is pending, because writes wait for the acknowledge and
# the cfg reset clears the bank two edges after the request. The core copies it one synchronizer
# delay after the request, so the bank needs only to arrive within one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells {u_config.staging_*}]
# The staging registers load from a bank that no longer changes, so no hold relation applies.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells {u_config.staging_*}]
