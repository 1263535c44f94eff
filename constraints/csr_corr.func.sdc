# ============================================================================
# csr_corr.func.sdc : correlator partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 6.45 [get_ports clk]

set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low, so every scan flop takes its
# functional data input.
set_case_analysis 0 [get_ports scan_en]
# Test mode low: the delay-line clock gate follows dl_en alone.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Delay line, flop to flop across a 20 um channel
# ----------------------------------------------------------------------------
set_input_delay  {*}$main_clock -max  1.60 [get_ports {dl_in[*]}]
set_input_delay  {*}$main_clock -min  0.05 [get_ports {dl_in[*]}]
# A negative minimum makes the partition hold dl_out for 0.15 ns after the
# clock, which is the hold margin that the next partition's dl_in assumes.
set_output_delay {*}$main_clock -max  4.80 [get_ports {dl_out[*]}]
set_output_delay {*}$main_clock -min -0.10 [get_ports {dl_out[*]}]

# ----------------------------------------------------------------------------
# Controls from channel A
# ----------------------------------------------------------------------------
set_input_delay {*}$main_clock -max 1.2 [get_ports dl_en]
set_input_delay {*}$main_clock -min 0.1 [get_ports dl_en]

set config_ports [get_ports {cfg_code_we cfg_code_addr[*] cfg_code_data[*] cfg_code_sel[*]
                             cfg_load cfg_swap cfg_active_taps[*]}]
set_input_delay {*}$main_clock -max 2.0 $config_ports
set_input_delay {*}$main_clock -min 0.1 $config_ports

# Synchronized reset from the west column, timed for recovery and removal
set_input_delay {*}$main_clock -max 3.0 [get_ports rst_n]
set_input_delay {*}$main_clock -min 0.1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Partial sums to channel A
# ----------------------------------------------------------------------------
set psum_ports [get_ports {psum_i[*] psum_q[*]}]
set_output_delay {*}$main_clock -max 3.5 $psum_ports
set_output_delay {*}$main_clock -min 0.0 $psum_ports

# ----------------------------------------------------------------------------
# Scan, 40% of the period
# ----------------------------------------------------------------------------
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$main_clock -max 2.58 $scan_inputs
set_input_delay  {*}$main_clock -min 0.0  $scan_inputs
set_output_delay {*}$main_clock -max 2.58 [get_ports {scan_out[*]}]
set_output_delay {*}$main_clock -min 0.0  [get_ports {scan_out[*]}]
