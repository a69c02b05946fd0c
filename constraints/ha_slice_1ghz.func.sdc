# Times in ps, capacitances in fF.

# CORE CLOCK
# The 1 GHz grade. The boundary budgets below are derived from this period.
set core_period 1000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode holds the scan enable low, as the top's constraints do, so that the clock gates and the scan muxes
# are timed as they run in the top. The layout flow sets FLOW_SCAN_EN_FREE and leaves the enable free instead: its
# hold repair must see the shift paths, and the timing views that it writes must keep the scan arcs for the top's
# shift mode.
if {![info exists ::env(FLOW_SCAN_EN_FREE)] || $::env(FLOW_SCAN_EN_FREE) eq ""} {
    set_case_analysis 0 [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BOUNDARY BUDGETS
# Both sides of the slice boundary are registered. The top's wire and the slice's own first or
# last stage share the period, half each, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {$core_period / 2}]

# request in
set ports [get_ports {in_req_valid in_req_opcode* in_req_addr* in_req_src* in_req_txn*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports in_req_credit]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# snoop request out
set ports [get_ports out_snp_credit]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {out_snp_valid out_snp_index* out_snp_addr* out_snp_type out_snp_src*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# snoop response in
set ports [get_ports {in_srsp_valid in_srsp_index* in_srsp_opcode*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports

# writeback data in
set ports [get_ports {in_wb_valid in_wb_index* in_wb_status in_wb_data*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports in_wb_credit]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# response out
set ports [get_ports out_rsp_credit]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {out_rsp_valid out_rsp_kind* out_rsp_opcode* out_rsp_dst* out_rsp_txn* out_rsp_index* out_rsp_slot* out_rsp_last out_rsp_data*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# memory-controller request out
set ports [get_ports out_mcreq_credit]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {out_mcreq_valid out_mcreq_opcode* out_mcreq_addr* out_mcreq_slot*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# memory-controller answer in
set ports [get_ports {in_mcans_valid in_mcans_slot* in_mcans_status* in_mc_down}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports

# write data out
set ports [get_ports out_wd_credit]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {out_wd_valid out_wd_last out_wd_data*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# reset and scan
set ports [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports scan_out*]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports
