# Naryn-SPO scan shift mode

# Clocks
# Both clocks run at 100 MHz from the tester while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC may skew the two clock ports by up to 15 ps, so paths between
# clk and aclk carry that on top of the normal uncertainty, both ways.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 45
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 23
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 45
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 23

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they get 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Shift held on
# Scan enable is 1 for the whole shift, which also holds every clock gate
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival aclk]

# Candidate input
set cand_inputs [get_ports {cand_valid cand_data[*] cand_cu_last cand_group_last}]
set_input_delay {*}$outside -max 400 $cand_inputs
set_input_delay {*}$outside -min 0 $cand_inputs
set_output_delay {*}$outside -max 400 [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# Decision output
set_input_delay {*}$outside -max 500 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$outside -max 500 $dec_outputs
set_output_delay {*}$outside -min 0 $dec_outputs

# Core reset
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite port
set axi_inputs [get_ports {s_axi_aw* s_axi_w* s_axi_bready s_axi_ar* s_axi_rready} -filter {direction == input}]
set axi_outputs [get_ports {s_axi_*} -filter {direction == output}]
set_input_delay {*}$outside_axi -max 1100 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 1100 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Register block reset
set_input_delay {*}$outside_axi -max 500 [get_ports aresetn]
set_input_delay {*}$outside_axi -min 0 [get_ports aresetn]
