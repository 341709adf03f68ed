# sdm_tile, scan shift mode (ps, fF)

# tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports at tester timing
# scan_en gets no case analysis here, so its buffer tree to every SE pin is
# timed against the tester clock.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their budgets
set record_in [get_ports {rec_data[*] rec_valid rec_header rec_scale[*]}]
set_input_delay {*}$outside -max 550 $record_in
set_input_delay {*}$outside -min 0 $record_in
set control_in [get_ports {rst_n stall}]
set_input_delay {*}$outside -max 475 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 425 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]
set alpha_out [get_ports {alpha_value[*] alpha_valid alpha_start}]
set_output_delay {*}$outside -max 550 $alpha_out
set_output_delay {*}$outside -min 0 $alpha_out
