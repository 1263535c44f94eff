# csr_corr: sign-off configuration of the correlator partition

include = "signoff/csr_corr.limits.toml"
design  = "designs/csr_corr.json"

[files]
synth = "build/csr_corr/1_synth.v"
def   = "build/csr_corr/6_final.def"
gds   = "build/csr_corr/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csr_corr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csr_corr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SRAMs of the top level, whose models the top-level testbench needs to run
# this partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Port budgets of the partition, one set for all four instances
[[timing.port]]
name      = "dl_in*"
modes     = ["func"]
input_ns  = [0.05, 1.6]

[[timing.port]]
name      = "dl_out*"
modes     = ["func"]
output_ns = [-0.1, 4.8]

[[timing.port]]
name      = "dl_en"
modes     = ["func"]
input_ns  = [0.1, 1.2]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.1, 2.0]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.1, 3.0]

[[timing.port]]
name      = "psum_*"
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# Scan flops, chain wiring and the clock gates' test pins are added after
# synthesis and compared in functional mode.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan, and inferred clock gates get scan_mode on their test pin there"
