# ampdu_aggregator, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer bypass is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# MAC requests and DMA, west
set mac_inputs [get_ports {mac_req_valid mac_req_data[*] mac_dma_valid mac_dma_user[*] mac_dma_data[*] mac_dma_bytes[*] mac_dma_last}]
set mac_outputs [get_ports {mac_req_ready mac_dma_ready[*]}]
set_input_delay {*}$core_clock -max 625 $mac_inputs
set_input_delay {*}$core_clock -min 0 $mac_inputs
set_output_delay {*}$core_clock -max 625 $mac_outputs
set_output_delay {*}$core_clock -min 0 $mac_outputs

# PHY lanes and length report, east
set phy_inputs [get_ports {phy_lane_ready[*]}]
set phy_outputs [get_ports {phy_lane_valid[*] phy_lane_data[*] phy_lane_last[*] phy_len_*}]
set_input_delay {*}$core_clock -max 500 $phy_inputs
set_input_delay {*}$core_clock -min 0 $phy_inputs
set_output_delay {*}$core_clock -max 500 $phy_outputs
set_output_delay {*}$core_clock -min 0 $phy_outputs

# register port, south
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 2500 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 2500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# test pins, north
# Chain 79 holds the register clock's flops and the other chains the core clock's.
set core_scan_inputs {}
set core_scan_outputs {}
for {set index 0} {$index < 79} {incr index} {
  lappend core_scan_inputs "scan_in\[$index\]"
  lappend core_scan_outputs "scan_out\[$index\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_inputs]]
set test_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_clock -max 625 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 625 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
set_input_delay {*}$reg_clock -max 2500 [get_ports {scan_in[79]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$reg_clock -max 2500 [get_ports {scan_out[79]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[79]}]

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock 0 [get_ports rst_reg_n]
# The core reset asserts asynchronously and is released through its synchronizer, so it keeps a bound of one core period and no hold or removal check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
# The core reset release is retimed by its synchronizer, so removal at the first stage needs no check.
set_false_path -hold -from [get_ports rst_core_n]
# The register reset asserts asynchronously and is released through its synchronizer, so it keeps a bound of one register period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_reg_n]
# The register reset release is retimed by its synchronizer, so removal at the first stage needs no check.
set_false_path -hold -from [get_ports rst_reg_n]

# clock-domain crossings
# Configuration crosses to the core by a handshake whose data is held while the request passes two synchronizer flops, so the crossing is bounded by one core period instead of timed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The register-to-core crossing is synchronized, so it has no hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Status and counters cross to the register port by the same handshake, bounded by one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The core-to-register crossing is synchronized, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
