# vdec_idwt flow constraints: functional budgets, scan_en left free
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

set outside [at_mean_arrival clk]

# Precinct-buffer clients, west edge
set client_in [get_ports -filter "direction == input" {hl_* vl_*}]
set client_out [get_ports -filter "direction == output" {hl_* vl_*}]
set_input_delay {*}$outside -max 3.0 $client_in
set_input_delay {*}$outside -min 0.0 $client_in
set_output_delay {*}$outside -max 3.0 $client_out
set_output_delay {*}$outside -min 0.0 $client_out

# Precinct queue, line-1 done, retirement and sweep pointer, north edge
set control_in [get_ports -filter "direction == input" {pq_* ret_* xp_* l1_done*}]
set control_out [get_ports -filter "direction == output" {pq_* ret_* xp_*}]
set_input_delay {*}$outside -max 3.3 $control_in
set_input_delay {*}$outside -min 0.0 $control_in
set_output_delay {*}$outside -max 3.3 $control_out
set_output_delay {*}$outside -min 0.0 $control_out

# Row queue and row done, north-east corner
set row_in [get_ports -filter "direction == input" {rq_* row_done*}]
set row_out [get_ports -filter "direction == output" {rq_* row_done*}]
set_input_delay {*}$outside -max 3.3 $row_in
set_input_delay {*}$outside -min 0.0 $row_in
set_output_delay {*}$outside -max 3.3 $row_out
set_output_delay {*}$outside -min 0.0 $row_out

# Core reset, from the top's synchronizer flop. scan_mode is held at 0 so
# that the port reaches only the three reset pipeline flops; its bypass arc
# into the engines' trees belongs to shift mode, which sign-off times at
# 40 ns.
set_case_analysis 0 [get_ports scan_mode]
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Picture, abort, events, BIST and scan data: half the period
set slow_in [get_ports {pic_width* abort bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm* scan_in*}]
set slow_out [get_ports {ev_sat bist_rdata* scan_out*}]
set_input_delay {*}$outside -max 4.167 $slow_in
set_input_delay {*}$outside -min 0.0 $slow_in
set_output_delay {*}$outside -max 4.167 $slow_out
set_output_delay {*}$outside -min 0.0 $slow_out

# Scan controls are constant in both sign-off modes. The flow times them as
# static inputs so that repair leaves their fanout trees alone, and the
# sign-off modes set scan_control_delay to half the period before sourcing this.
if {![info exists scan_control_delay]} { set scan_control_delay 0.0 }
set_input_delay {*}$outside -max $scan_control_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
