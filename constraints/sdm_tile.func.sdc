# sdm_tile, functional mode (ps, fF)

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held low because shift is timed in its own mode. The chain paths into SI are
# still timed here, which gives them hold repair.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views are written with SDC_NO_DRIVERS set, since the model would
# otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
# Each is the top's side of the flat path at SS, the larger of two top
# layouts, with 15% and at least 50 ps added, rounded up to 25 ps and held to
# at most 550 (Taree-SDM implementation plan, Port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# record interface, west
set record_in [get_ports {rec_data[*] rec_valid rec_header rec_scale[*]}]
set_input_delay {*}$outside -max 550 $record_in
set_input_delay {*}$outside -min 0 $record_in
set_output_delay {*}$outside -max 425 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# alpha interface, east
set alpha_out [get_ports {alpha_value[*] alpha_valid alpha_start}]
set_output_delay {*}$outside -max 550 $alpha_out
set_output_delay {*}$outside -min 0 $alpha_out

# reset and stall from the top's trees
set control_in [get_ports {rst_n stall}]
set_input_delay {*}$outside -max 475 $control_in
set_input_delay {*}$outside -min 0 $control_in

# scan chain ends
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
