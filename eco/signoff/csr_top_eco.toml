# csr_top_eco: sign-off configuration of the top level after the path record ECO

include = "signoff/csr_top.limits.toml"
design  = "designs/csr_top_eco.json"

# The synthesized netlist is that of the patched RTL, so equivalence judges
# the routed netlist against it.
[files]
synth = "build/csr_top_eco/1_synth.v"
def   = "build/csr_top_eco/6_final.def"
gds   = "build/csr_top_eco/6_final.gds"

# The kit's extra rule decks are left out at the top, as a release run
# leaves them out above 10,000 cells. They take over an hour on this die.
[decks]
extra_rules = false

# Release 1.1's routed top is the start. Its ports, pins, outline, clock tree
# and the places of its cells stay.
[frozen]
start  = "build/csr_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the four flops are added by the path record rule (armed, queued_armed and the two bits of replaced) and join the clock tree on the leaf net of cut_pending; the other cells are the old next-state logic of the path list, which the patch replaces and the stage sweeps"
except = ["u_extractor.u_list.armed$_DFFE_PN0P_",
          "u_extractor.u_list.queued_armed$_DFFE_PN0P_",
          'u_extractor.u_list.replaced\[0\]$_DFFE_PN0P_',
          'u_extractor.u_list.replaced\[1\]$_DFFE_PN0P_', "_041310_",
          "_042853_", "_045731_", "_045732_", "_045734_", "_045735_",
          "_045739_", "_045742_", "_045743_", "_055603_", "_055606_",
          "_055608_", "_055610_", "_055612_", "_055613_", "_055614_",
          "_055616_", "_055716_", "_055717_", "_055719_", "_055721_",
          "_055725_", "_055747_", "_055752_", "_056219_", "_056220_",
          "_078574_", "_078575_", "_078576_", "_078577_", "_078578_",
          "_078579_", "_078580_", "_078581_", "_078582_", "_078583_",
          "_078584_", "_078585_", "rebuffer14593", "rebuffer7307",
          "rebuffer7308", "remap28140", "remap29049", "remap29050",
          "remap29051", "remap29203", "remap29495", "remap29496",
          "remap29497", "remap29498", "remap29499", "remap29552",
          "remap29553", "remap29554", "remap29783", "remap31224",
          "remap31290", "remap31411"]

# ECO size. The patch places 146 cells (141 gates, 4 flops and a tie). Its
# repair, with the rounds on the late paths of the released layout, added
# 130 buffers and sizes, so the bound allows the patch once more for repair.
# No start cell may move. The stage routes 378 nets again, and the router
# rewires their neighbours, which about doubles sign-off's count.
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800

[[mode]]
name = "func"
sdc  = ["constraints/csr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csr_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "csr_corr"
lef  = "build/csr_corr/views/csr_corr.lef"
gds  = "build/csr_corr/6_final.gds"
lib  = { slow = "build/csr_corr/views/csr_corr_slow.lib", typical = "build/csr_corr/views/csr_corr_typ.lib", fast = "build/csr_corr/views/csr_corr_fast.lib" }

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_ring.req", "u_config.u_settings.ack"]
reason = "request and acknowledge of the configuration handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_ring.held_kind", "u_config.u_ring.held_capture", "u_config.u_ring.held_data", "u_config.u_settings.status_held"]
reason = "held registers, read only after the synchronized request or acknowledge and never changed while it is raised"

# Asynchronous resets
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_config.u_ring.clk_rst_seen", "u_config.u_settings.ring_rst_seen"]
reason = "sticky reset-seen bits, set asynchronously by the other domain's reset and cleared by a ring read"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside resets, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the resets are held by the tester"

# Scan flops, chain wiring and the clock gates' test pins are added after
# synthesis and compared in functional mode.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan, and inferred clock gates get scan_mode on their test pin there"
