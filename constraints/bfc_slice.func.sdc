# ============================================================================
# bfc_slice.func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode is static, and 0 in functional operation and scan capture. With
# it free, the reset bypass joins each raw reset to the ready, valid and ring
# outputs, paths that no budget can hold and that never carry data.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free so that placement and repair see the shift
# paths too. Sign-off holds it off here.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# clk: port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Sample port
set_input_delay  {*}$core -max 376 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$core -max 376 [get_ports smp_ready]
set_output_delay {*}$core -min 0   [get_ports smp_ready]

# Weight port
set_input_delay  {*}$core -max 518 [get_ports {wgt_valid wgt_first wgt_swap wgt_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {wgt_valid wgt_first wgt_swap wgt_data[*]}]
set_output_delay {*}$core -max 518 [get_ports wgt_ready]
set_output_delay {*}$core -min 0   [get_ports wgt_ready]

# Beam port
set_input_delay  {*}$core -max 423 [get_ports bm_ready]
set_input_delay  {*}$core -min 0   [get_ports bm_ready]
set_output_delay {*}$core -max 423 [get_ports {bm_valid bm_last bm_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {bm_valid bm_last bm_data[*]}]

# Scan chains 0 to 7 and test controls, at 30% of the period
set_input_delay  {*}$core -max 283 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_output_delay {*}$core -max 283 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# ring_clk: port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring -max 1600 [get_ports {ring_in[*] ring_in_valid ring_in_first}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in[*] ring_in_valid ring_in_first}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out[*] ring_out_valid ring_out_first}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out[*] ring_out_valid ring_out_first}]

# Scan chain 8, at 30% of the period
set_input_delay  {*}$ring -max 1200 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 1200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous inputs into two-flop synchronizers, and the
# domain's ready and valid outputs are gated by the synchronizer output. The
# path into the synchronizers' clear pins and the gating is bounded to one
# core period, and its hold is not checked because the release is retimed.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a four-phase handshake whose
# request and acknowledge pass two-flop synchronizers, and whose data is held
# until it is acknowledged. The paths are bounded to one core period, well
# inside the two destination cycles of the synchronizer, and their hold is not
# checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
