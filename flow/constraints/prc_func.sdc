# Functional mode of prc (ps, fF)

# clk_core
set clk_period 889
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# Mode
# The implementation flow sets SCAN_EN_FREE, so that the scan enable net is
# buffered and the scan paths get hold repair there.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode and capture run with scan_en low, which opens every scan
  # mux to its functional input and leaves the clock gates to their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {prec_valid prec_last prec_data[*]}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Channel stream, west edge
set chan_inputs [get_ports {chan_valid chan_last chan_data[*]}]
set_input_delay {*}$outside -max 400 $chan_inputs
set_input_delay {*}$outside -min 0 $chan_inputs
set_output_delay {*}$outside -max 400 [get_ports chan_ready]
set_output_delay {*}$outside -min 0 [get_ports chan_ready]

# Precoder stream, east edge
set prec_outputs [get_ports {prec_valid prec_last prec_data[*]}]
set_input_delay {*}$outside -max 445 [get_ports prec_ready]
set_input_delay {*}$outside -min 0 [get_ports prec_ready]
set_output_delay {*}$outside -max 445 $prec_outputs
set_output_delay {*}$outside -min 0 $prec_outputs

# Slot strobe, done and error, south edge
set_input_delay {*}$outside -max 310 [get_ports slot_strobe]
set_input_delay {*}$outside -min 0 [get_ports slot_strobe]
set_output_delay {*}$outside -max 310 [get_ports {slot_done slot_error}]
set_output_delay {*}$outside -min 0 [get_ports {slot_done slot_error}]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the set pins of the reset
# synchronizer, whose second stage resolves the release. The recovery check
# against clk_core is replaced by a bound of one period, which still keeps
# the reset net short and buffered.
# The bound keeps the clock latency at both ends: the input delay counts from
# the registers' mean clock arrival like every port budget, so a capture
# without latency would leave the net less than nothing after the tree.
set_max_delay 889 -from [get_ports rst_n]
# No removal check on the asynchronous reset, for the same reason.
set_false_path -hold -from [get_ports rst_n]
