# Balingen-MMU functional mode

# Times in ps and loads in fF, the units of the ASAP7 libraries
set core_period 1111

# Speed grades other than 900 MHz give core_clk's period in ps by the environment
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set mac_period 1241.2

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mac_clk
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]
set_clock_uncertainty -setup 33 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# Derate 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty has the typical corner only.
# Setup and hold checks grow by the same 10%; a check takes the late factor
# for setup and the early one for hold.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

# Derate the ECC derivative's half-row banks alike, where their Liberty is read
set half_row_banks [get_lib_cells -quiet */fakeram7_256x34]
if {[llength $half_row_banks]} {
  set_timing_derate -cell_delay -early 0.90 $half_row_banks
  set_timing_derate -cell_delay -late 1.10 $half_row_banks
  set_timing_derate -cell_check -early 1.10 $half_row_banks
  set_timing_derate -cell_check -late 1.10 $half_row_banks
}

# Hold scan enable low, since no chain shifts in functional mode.
# The shift mode times the enable tree instead.
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# core_clk: enqueue and response, west
set_input_delay {*}$core_outside -max 445 [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {enq_valid enq_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports {enq_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {enq_ready rsp_valid rsp_data[*]}]

# core_clk: dequeue and release, east
set_input_delay {*}$core_outside -max 500 [get_ports {deq_ready rel_valid rel_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {deq_ready rel_valid rel_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {deq_valid deq_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {deq_valid deq_data[*]}]

# core_clk: scan chains 0 to 10 and the scan enable
set core_scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# mac_clk: credits in and out, south
set_input_delay {*}$mac_outside -max 680 [get_ports {crd_in_valid crd_in_data[*]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {crd_in_valid crd_in_data[*]}]
set_output_delay {*}$mac_outside -max 680 [get_ports {crd_out_valid crd_out_data[*]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {crd_out_valid crd_out_data[*]}]

# mac_clk: scan chain 11
set mac_scan_budget [expr {0.4 * $mac_period}]
set_input_delay {*}$mac_outside -max $mac_scan_budget [get_ports {scan_in[11]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$mac_outside -max $mac_scan_budget [get_ports {scan_out[11]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[11]}]

# Crossings between core_clk and mac_clk
# The two clocks are asynchronous. Only the Gray-coded FIFO pointers through the
# two-stage synchronizers and the FIFO words read behind them cross, so bound each
# crossing to one core period for pointer skew and take out the hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Each reset is asserted at any time and released through its own reset synchronizer,
# so bound it to one core period and take out the removal check at the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]
