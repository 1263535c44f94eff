# ============================================================================
# csr_top.func.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 6.45 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable and the test mode low, which selects
# the functional data input of every scan flop and the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
# Test mode low: reset synchronizers in use, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: samples from the down-converter
# ----------------------------------------------------------------------------
set sample_ports [get_ports {smp_data[*] smp_valid smp_mark}]
set_input_delay {*}$main_clock -max 2.9 $sample_ports
set_input_delay {*}$main_clock -min 0.1 $sample_ports

# ----------------------------------------------------------------------------
# clk: record stream to the recorder framer
# ----------------------------------------------------------------------------
set_input_delay  {*}$main_clock -max 2.6 [get_ports rec_ready]
set_input_delay  {*}$main_clock -min 0.1 [get_ports rec_ready]

set record_ports [get_ports {rec_data[*] rec_valid rec_kind[*] rec_last}]
set_output_delay {*}$main_clock -max 2.6 $record_ports
set_output_delay {*}$main_clock -min 0.0 $record_ports

# ----------------------------------------------------------------------------
# clk: scan ports, 40% of the period
# ----------------------------------------------------------------------------
# Chains 0 to 19 are on clk, chain 20 on ring_clk.
set scan_main_inputs  [get_ports {scan_en scan_mode}]
set scan_main_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan_main_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_main_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$main_clock -max 2.58 $scan_main_inputs
set_input_delay  {*}$main_clock -min 0.0  $scan_main_inputs
set_output_delay {*}$main_clock -max 2.58 $scan_main_outputs
set_output_delay {*}$main_clock -min 0.0  $scan_main_outputs

# ----------------------------------------------------------------------------
# ring_clk: configuration ring and its scan chain
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay  {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.1  $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_out]

set_input_delay  {*}$ring_clock -max 16.0 [get_ports {scan_in[20]}]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports {scan_in[20]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_clock -min 0.0  [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every transfer is a request or acknowledge
# into a two-flop synchronizer, or held data that such a synchronizer
# qualifies, so only the wire and logic delay is bounded and hold is not
# checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n assert asynchronously and are released through
# two-flop reset synchronizers, and they also set the reset-seen bits of the
# other domain. The wire to those flops is bounded, and hold is not checked
# because the input is not clocked.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Unclocked input, bounded by the maximum delay above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
