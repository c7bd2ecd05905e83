# Balingen-MMU scan shift mode

# Times in ps and loads in fF, the units of the ASAP7 libraries
set shift_period 10000
set port_budget [expr {0.4 * $shift_period}]

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mac_clk
create_clock -name mac_clk -period $shift_period [get_ports mac_clk]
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

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# core_clk: functional ports, reset and scan chains 0 to 10
set core_inputs [get_ports {core_rst_n enq_valid enq_data[*] deq_ready rel_valid rel_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {enq_ready rsp_valid rsp_data[*] deq_valid deq_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# core_clk and mac_clk: scan enable, timed to every scan flop and clock gate of both clocks
set_input_delay {*}$core_outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$mac_outside -max $port_budget [get_ports scan_en] -add_delay
set_input_delay {*}$mac_outside -min 0 [get_ports scan_en] -add_delay

# mac_clk: credits, reset and scan chain 11
set mac_inputs [get_ports {mac_rst_n crd_in_valid crd_in_data[*] scan_in[11]}]
set mac_outputs [get_ports {crd_out_valid crd_out_data[*] scan_out[11]}]
set_input_delay {*}$mac_outside -max $port_budget $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max $port_budget $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs

# Crossings between core_clk and mac_clk
# The two clocks stay asynchronous during shift, and no chain crosses between them.
# Bound the functional crossings, which hold no scan data, to one shift period and
# take out their hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
