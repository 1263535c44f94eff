# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one mode
# ============================================================================

source scripts/load_design.tcl

set mode    $::env(CHECK_MODE)
set corners {slow fast}

load_design flat $corners
check_annotation flat
read_mode flat $mode

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
# Every endpoint must meet setup and hold at both corners.
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack -$side -corner $corner]
        set total [sta::total_negative_slack -$side -corner $corner]
        result [expr {$worst >= 0.0}] "flat $check $mode $corner" \
            [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
    }
}

report_checks -path_delay max -corner slow -group_path_count 3 -format end > $::env(CHECK_OUT)/flat_$mode.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format end > $::env(CHECK_OUT)/flat_$mode.hold.rpt

exit [expr {$failures ? 1 : 0}]
