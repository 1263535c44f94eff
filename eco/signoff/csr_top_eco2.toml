# csr_top_eco2: sign-off configuration of the top level after the record status ECO

include = "signoff/csr_top.limits.toml"
design  = "designs/csr_top_eco2.json"

# The synthesized netlist is that of the twice-patched RTL, so equivalence
# judges the routed netlist against it.
[files]
synth = "build/csr_top_eco2/1_synth.v"
def   = "build/csr_top_eco2/6_final.def"
gds   = "build/csr_top_eco2/6_final.gds"

# The kit's extra rule decks are left out at the top, as a release run
# leaves them out above 10,000 cells. They take over an hour on this die.
[decks]
extra_rules = false

# The path record ECO's routed top (release 1.2) is the start. Its ports,
# pins, outline, clock tree and the places of its cells stay.
[frozen]
start  = "build/csr_top_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the 19 flops are added by the record status rule (mark_seen, the 16 bits of mark_number, out_marked and out_first) and join the clock tree on the leaf nets of nearby snapshot reader flops; the other cells are the old logic of the extractor's wait and of the cut status, which the patch replaces and the stage sweeps"
except = ['u_snap_reader.mark_number\[0\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[10\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[11\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[12\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[13\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[14\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[15\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[1\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[2\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[3\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[4\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[5\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[6\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[7\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[8\]$_DFFE_PN0P_',
          'u_snap_reader.mark_number\[9\]$_DFFE_PN0P_',
          "u_snap_reader.mark_seen$_DFFE_PN0P_",
          "u_snap_reader.out_first$_DFFE_PN1P_",
          "u_snap_reader.out_marked$_DFF_PN0_", "_056660_", "_056935_",
          "remap31229", "_056691_", "_056568_", "_056950_", "_056659_",
          "remap30995", "remap31228", "_056690_", "_056567_", "_056484_",
          "_056944_", "_056947_", "_056949_", "_056658_", "remap28890",
          "_056611_", "_056689_", "rebuffer8655", "_056483_", "remap29033",
          "remap28543", "remap31066", "rebuffer8334", "_057642_", "_056657_",
          "_056932_", "_056931_", "_056610_", "_056688_", "_056475_",
          "_056478_", "_056482_", "remap28116", "remap28542", "_056942_",
          "_056656_", "_056655_", "_056608_", "_056609_", "_056687_",
          "_056686_", "_056474_", "rebuffer7164", "_056941_", "_056940_",
          "rebuffer45001", "rebuffer14714", "rebuffer14734", "_056415_",
          "_056430_", "_056402_", "_056396_", "_056414_"]

# ECO size, derived from the cones step's estimate and set before the
# stage's first routed result. The synthesized patch has 206 cells, the 19
# added flops among them. Release 1.2's repair added about as many cells
# again as its patch placed (130 for 146), so the bound is twice the patch.
# The patch's 280 ports, the nets inside it and the clock and scan nets of
# the added flops come to about 520 nets. Sign-off counted 1.6 times the
# nets that release 1.2's stage routed, since the router rewires
# neighbours, so the bound is about twice the estimate.
[[goal]]
figure = "cells_added"
max    = 420

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1100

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
