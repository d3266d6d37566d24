# Boundary conditions for comparing the hand-off Liberty views with flat timing
#
# The same file constrains the slice flat (with every tile's netlist and parasitics), the slice
# with the tiles' views, and a top that holds the slice's view alone, since all three have the
# slice's ports. Clocks start at the ports at 0, every input and output is timed against its
# clock at 0 delay, and the drivers, loads and derates are those of the sign-off modes, so that
# an output's arrival is the path's delay and an input's slack counts what the block needs
# after the port. The port budgets of the modes count from the mean clock arrival inside the
# slice, which a top that sees only the view can't take, so they stay out.

create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
# The clocks are asynchronous; the comparison needs no path between them
set_clock_groups -asynchronous -group core_clk -group cfg_clk

# On-chip variation, as in the sign-off modes and as a top applies it to every cell, views included
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads of the integration notes
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n cfg_rst_n in_valid in_data[*] pt_in_data[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set_load 5 [all_outputs]

# Functional mode: scan_en is held at 0
set_case_analysis 0 [get_ports scan_en]

# Every data port against its clock
set_input_delay 0 -clock core_clk [get_ports {core_rst_n in_valid in_data[*] pt_in_data[*]}]
set_output_delay 0 -clock core_clk [get_ports {out_valid out_data[*] pt_out_data[*]}]
set_input_delay 0 -clock cfg_clk [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock cfg_clk [get_ports {reg_ack reg_rdata[*]}]
