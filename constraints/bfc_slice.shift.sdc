# ============================================================================
# bfc_slice.shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds test_mode and both resets inactive for the whole shift, so
# the reset synchronizers are bypassed and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {
    rst_n ring_rst_n test_mode scan_en scan_in[*]
    smp_valid smp_first smp_data[*]
    wgt_valid wgt_first wgt_swap wgt_data[*]
    bm_ready
    ring_in[*] ring_in_valid ring_in_first
}]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they carry a wider derate
# at the slow and fast corners.
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# clk: every port 3 ns against the mean register clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs [get_ports {
    rst_n test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    smp_valid smp_first smp_data[*]
    wgt_valid wgt_first wgt_swap wgt_data[*]
    bm_ready
}]
set core_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    smp_ready wgt_ready
    bm_valid bm_last bm_data[*]
}]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# ring_clk: every port 3 ns against the mean register clock arrival
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n scan_in[8] ring_in[*] ring_in_valid ring_in_first}]
set ring_outputs [get_ports {scan_out[8] ring_out[*] ring_out_valid ring_out_first}]
set_input_delay  {*}$ring -max 3000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Both clocks run at the tester's rate, with no phase relation between them.
# No chain crosses domains, and the functional handshakes that remain timed
# are bounded as in functional mode, without a hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
