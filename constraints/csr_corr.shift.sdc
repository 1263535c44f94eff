# ============================================================================
# csr_corr.shift.sdc : correlator partition constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]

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
# Scan shift holds the scan enable high, so every scan flop takes its scan
# data input and the four chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode high: the delay-line clock gate is held open.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# All ports, 40% of the period
# ----------------------------------------------------------------------------
set inputs [get_ports {scan_en scan_mode scan_in[*] rst_n dl_in[*] dl_en
                       cfg_code_we cfg_code_addr[*] cfg_code_data[*] cfg_code_sel[*]
                       cfg_load cfg_swap cfg_active_taps[*]}]
set outputs [get_ports {scan_out[*] dl_out[*] psum_i[*] psum_q[*]}]
set_input_delay  {*}$main_clock -max 16.0 $inputs
set_input_delay  {*}$main_clock -min 0.0  $inputs
set_output_delay {*}$main_clock -max 16.0 $outputs
set_output_delay {*}$main_clock -min 0.0  $outputs
