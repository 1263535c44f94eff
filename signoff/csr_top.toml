# csr_top: sign-off configuration of the top level

include = "signoff/csr_top.limits.toml"
design  = "designs/csr_top.json"

[files]
synth = "build/csr_top/1_synth.v"
def   = "build/csr_top/6_final.def"
gds   = "build/csr_top/6_final.gds"

# The kit's extra rule decks are left out at the top, as a release run
# leaves them out above 10,000 cells. They take over an hour on this die.
[decks]
extra_rules = false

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
from   = ["rst_n"]
to     = ["u_config.u_ring.clk_rst_seen"]
reason = "sticky bit set asynchronously by rst_n and only read into STATUS. The ring clears it only once its synchronized rst_n shows the release, so no clearing edge meets the release of the set"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["u_config.u_settings.ring_rst_seen"]
reason = "sticky bit set asynchronously by ring_rst_n and only read into STATUS. A capture clears it, and a capture needs the synchronized request that the ring reset clears, so no clearing edge meets the release of the set"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.*"]
modes  = ["func"]
reason = "rst_n clears every clk flop at once through the clk reset synchronizer, which releases two clk edges after the rise and its copies one edge later"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_rst_ring.*"]
modes  = ["func"]
reason = "ring_rst_n clears every ring_clk flop at once through the ring reset synchronizer, which releases two ring_clk edges after the rise"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_rst_clk_in_ring.*"]
modes  = ["func"]
reason = "rst_n as a level into two ring_clk flops, whose output refuses ring updates while the clk side is in reset. It changes only at a ring_clk edge, so an update is taken whole or refused"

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
