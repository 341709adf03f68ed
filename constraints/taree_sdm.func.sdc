# taree_sdm, functional mode (ps, fF)

# core and configuration clocks
# Both come from one source and every cfg_clk edge meets a clk edge, so the
# crossings between them are timed as synchronous paths.
create_clock -name clk -period 943 -waveform {0 471.5} [get_ports clk]
create_clock -name cfg_clk -period 1886 -waveform {0 943} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only and is read with it at every corner, so it
# gets twice the derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan enable
# Held low because shift is timed in its own mode. The chain paths into SI are
# still timed here, which gives them hold repair.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# segment stream, west
set segment_in [get_ports {s_axis_seg_tdata[*] s_axis_seg_tvalid s_axis_seg_tlast}]
set_input_delay {*}$outside -max 330 $segment_in
set_input_delay {*}$outside -min 0 $segment_in
set_output_delay {*}$outside -max 330 [get_ports s_axis_seg_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_seg_tready]

# alpha stream, east
set_input_delay {*}$outside -max 470 [get_ports m_axis_alpha_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_alpha_tready]
set alpha_out [get_ports {m_axis_alpha_tdata[*] m_axis_alpha_tvalid}]
set_output_delay {*}$outside -max 470 $alpha_out
set_output_delay {*}$outside -min 0 $alpha_out

# core reset
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# AXI4-Lite slave on cfg_clk, north
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$cfg_outside -max 850 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$cfg_outside -max 850 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# configuration reset
set_input_delay {*}$cfg_outside -max 943 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# scan chain ends; chain 16 holds the cfg_clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 500 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 500 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_outside -max 500 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[16]}]
