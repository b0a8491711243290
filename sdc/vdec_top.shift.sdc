# vdec_top sign-off constraints, scan shift at 25 MHz
source /opt/signoff/sdc.tcl

# Shift holds both scan controls high, so every flop takes its scan input and the reset synchronizers pass the ports through
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Shift clocks, both at 25 MHz and in phase
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 0.04 [get_clocks {clk axil_clk}]

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Every port, a quarter of the period, at the clock that times it at the
# chip: the AXI4-Lite ports and axil_rst_n at axil_clk, as in functional
# mode, and every other port at clk
set outside [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]
set clk_in {}
foreach port [all_inputs -no_clocks] {
  if {![string match s_axil_* [get_full_name $port]] && [get_full_name $port] ne "axil_rst_n"} { lappend clk_in $port }
}
set clk_out {}
foreach port [all_outputs] {
  if {![string match s_axil_* [get_full_name $port]]} { lappend clk_out $port }
}
set axil_in [concat [get_ports -filter "direction == input" s_axil_*] [get_ports axil_rst_n]]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$outside -max 10.0 $clk_in
set_input_delay {*}$outside -min 0.0 $clk_in
set_output_delay {*}$outside -max 10.0 $clk_out
set_output_delay {*}$outside -min 0.0 $clk_out
set_input_delay {*}$outside_axil -max 10.0 $axil_in
set_input_delay {*}$outside_axil -min 0.0 $axil_in
set_output_delay {*}$outside_axil -max 10.0 $axil_out
set_output_delay {*}$outside_axil -min 0.0 $axil_out
