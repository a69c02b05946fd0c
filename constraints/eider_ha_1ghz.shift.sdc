# Units are the cell libraries': ps and fF.

# CLOCKS
# Shift runs both clocks at 100 MHz. The crossings and the reset pins keep the bounds of the 1 GHz grade's functional
# mode, derived from its core period here.
set core_period 1000
set mc_period 1250
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name mc_clk -period $shift_period [get_ports mc_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mc_clk}]

# MODE
# Scan shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The register files come with a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PORT BUDGETS, COUNTED FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mc [at_mean_arrival mc_clk]

# Every port takes the same budget in shift. The functional ports keep the clock of their group.

# MESH REQUEST ON CORE_CLK
set_input_delay {*}$core -max 4000 [get_ports req_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports req_* -filter "direction == input"]
set_output_delay {*}$core -max 4000 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# SNOOP REQUEST ON CORE_CLK
set_output_delay {*}$core -max 4000 [get_ports snp_req_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports snp_req_* -filter "direction == output"]
set_input_delay {*}$core -max 4000 [get_ports snp_req_ready]
set_input_delay {*}$core -min 0 [get_ports snp_req_ready]

# SNOOP RESPONSE ON CORE_CLK
set_input_delay {*}$core -max 4000 [get_ports snp_rsp_*]
set_input_delay {*}$core -min 0 [get_ports snp_rsp_*]

# WRITEBACK DATA ON CORE_CLK
set_input_delay {*}$core -max 4000 [get_ports wb_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports wb_* -filter "direction == input"]
set_output_delay {*}$core -max 4000 [get_ports wb_ready]
set_output_delay {*}$core -min 0 [get_ports wb_ready]

# RESPONSE ON CORE_CLK
set_output_delay {*}$core -max 4000 [get_ports rsp_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports rsp_* -filter "direction == output"]
set_input_delay {*}$core -max 4000 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# MEMORY-CONTROLLER REQUEST ON MC_CLK
set_output_delay {*}$mc -max 4000 [get_ports mcreq_* -filter "direction == output"]
set_output_delay {*}$mc -min 0 [get_ports mcreq_* -filter "direction == output"]
set_input_delay {*}$mc -max 4000 [get_ports mcreq_ready]
set_input_delay {*}$mc -min 0 [get_ports mcreq_ready]

# MEMORY-CONTROLLER READ DATA ON MC_CLK
set_input_delay {*}$mc -max 4000 [get_ports mcrd_*]
set_input_delay {*}$mc -min 0 [get_ports mcrd_*]

# MEMORY-CONTROLLER WRITE DATA ON MC_CLK
set_output_delay {*}$mc -max 4000 [get_ports mcwd_* -filter "direction == output"]
set_output_delay {*}$mc -min 0 [get_ports mcwd_* -filter "direction == output"]
set_input_delay {*}$mc -max 4000 [get_ports mcwd_ready]
set_input_delay {*}$mc -min 0 [get_ports mcwd_ready]

# SCAN PORTS
# The enable is held by case analysis above. The last chain is the top's MC chain and shifts on mc_clk, all others
# on core_clk.
set mc_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $mc_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$mc -max 4000 [get_ports "scan_in\[$mc_chain\]"]
set_input_delay {*}$mc -min 0 [get_ports "scan_in\[$mc_chain\]"]
set_output_delay {*}$mc -max 4000 [get_ports "scan_out\[$mc_chain\]"]
set_output_delay {*}$mc -min 0 [get_ports "scan_out\[$mc_chain\]"]

# RESETS
# Each reset asserts asynchronously and is released through its domain's two-flop synchronizer. The pins carry the
# default budget of their domain. The bound replaces the recovery check on every path from the pin. The budget
# counts from the mean clock arrival at the registers (about 300 ps at SS), while the bound ignores clock latency, so
# the wire to the synchronizer has 5000 - 300 - 4000 ps less the recovery time, about 680 ps.
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$mc -max 4000 [get_ports mc_rst_n]
set_input_delay {*}$mc -min 0 [get_ports mc_rst_n]
# The reset pins are asynchronous, so a bound takes the place of their recovery check.
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports {core_rst_n mc_rst_n}]
# The synchronizers' asynchronous clear has no removal relation to the pin, which may change at any time.
set_false_path -hold -from [get_ports {core_rst_n mc_rst_n}]

# CROSSINGS BETWEEN CORE_CLK AND MC_CLK
# The two clocks come from their own pins in shift too, so the crossings keep their functional bounds.
# A pointer into a synchronizer has nine tenths of a core period, the rest being left to the clock skew that the bound
# ignores. A FIFO word has one period of its reading clock.
set sync_bound [expr {0.9 * $core_period}]
# Hold between the two asynchronous clocks means nothing: every crossing below is synchronized or held stable.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mc_clk]
# The same from mc_clk to core_clk.
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks core_clk]

# Request crossing, core to mc. The Gray write pointer must arrive within one core period, so that at most one of its
# bits is in flight when the synchronizer samples it.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_request_crossing.u_write_sync.stage*}]
# Request crossing, mc to core. The Gray read pointer, bounded as the write pointer.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_cells {u_request_crossing.u_read_sync.stage*}]
# Request crossing words. A word is read two mc cycles after its write pointer has been synchronized, so one mc
# period bounds it.
set_max_delay $mc_period -ignore_clock_latency -from [get_cells {u_request_crossing.entry*}] -to [get_clocks mc_clk]

# Read-data buffer records, mc to core. The Gray write pointer of the tag-and-status crossing.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_cells {u_record_crossing.u_write_sync.stage*}]
# Read-data buffer records, core to mc. The Gray read pointer of the same crossing.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_record_crossing.u_read_sync.stage*}]
# Read-data buffer records. A record is read two core cycles after its pointer has been synchronized, so one core
# period bounds it. The data beats stay in the register files, which are written and read on their own clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_record_crossing.entry*}] -to [get_clocks core_clk]

# Write-data buffer pointers, mc to core. Each slice's count of lines sent on mcwd_ comes back as a Gray count.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_cells {u_mc_request_arbiter.u_freed_sync.stage*}]

# Reset handshake, core to mc. The core side's request is one level into the MC side's synchronizer.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_mc_link.u_sync.stage*}]
# Reset handshake, mc to core. The MC side's two state bits may cross a cycle apart, so the core side takes them only
# after three equal samples.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_cells {u_core_link.u_sync.stage*}]
