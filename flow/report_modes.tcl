source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SME_STAGE).odb $::env(SME_STAGE).sdc
source $::env(DESIGN_DIR)/modes.tcl

# PARASITICS
# Extracted wires where the stage has them, for every scene of both modes, else estimates from the placement.
if {[info exists ::env(SME_SPEF)] && [file exists $::env(SME_SPEF)]} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $::env(SME_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SLACK BY MODE AND CORNER
set report [open $::env(SME_REPORT) w]
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" scene "setup ps" "TNS ps" failing "hold ps" "TNS ps" failing]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set row [list $scene]
  foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -slack_max 0]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [$end slack]}]
    }
    set slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "inf"}]
    lappend row [format %.1f $slack] [format %.1f [sta::time_sta_ui $total]] [llength $failing]
  }
  puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" {*}$row]
}
puts $report ""

# WORST PATHS
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end >> $::env(SME_REPORT)
}
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $::env(SME_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $::env(SME_REPORT)
close $report
