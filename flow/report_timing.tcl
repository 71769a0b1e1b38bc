source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Register and port names without bit indexes, so that the bits of one bus form one family.
proc family {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub -all {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc depth {path} {
  set drivers 0
  foreach pin [$path pins] {
    if {[$pin is_driver]} {
      incr drivers
    }
  }
  expr {$drivers - 1}
}

set report [open $::env(SME_REPORT) w]

# SLACK BY CLOCK
puts $report [format "%-14s %10s %12s %10s" group "WNS ps" "TNS ps" failing]
set worst_ends {}
foreach group [sta::path_group_names] {
  set ends [find_timing_paths -path_group [list $group] -group_path_count 2000 -sort_by_slack]
  if {![llength $ends]} continue
  lappend worst_ends {*}$ends
  set tns 0.0
  set failing [find_timing_paths -path_group [list $group] -group_path_count 1000000 -slack_max 0]
  foreach end $failing {
    set tns [expr {$tns + [$end slack]}]
  }
  puts $report [format "%-14s %10s %12s %10d" $group [ps [[lindex $ends 0] slack]] [ps $tns] [llength $failing]]
}
puts $report ""

# WORST PATH FAMILIES
# The worst endpoints of each group, gathered by the buses at both ends of their paths.
set families {}
foreach end $worst_ends {
  set path [$end path]
  set key "[family [[$path start_path] pin]] -> [family [$path pin]]"
  set count 1
  set worst $end
  if {[dict exists $families $key]} {
    lassign [dict get $families $key] slack count worst
    incr count
    if {[$end slack] < $slack} {
      set worst $end
    }
  }
  dict set families $key [list [$worst slack] $count $worst]
}
set ranked [lsort -real -index 1 [lmap {key entry} $families { list $key {*}$entry }]]
puts $report ""
puts $report [format "%-4s %9s %6s %6s  %s" rank "slack ps" ends depth "startpoint -> endpoint"]
set rank 0
foreach item [lrange $ranked 0 9] {
  lassign $item key slack count end
  puts $report [format "%-4d %9s %6d %6d  %s" [incr rank] [ps $slack] $count [depth [$end path]] $key]
}
puts $report ""
close $report

# WORST PATHS IN FULL
report_checks -path_delay max -path_group {clk hclk} -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(SME_REPORT)

if {[info exists ::env(SME_TOOL_REPORT)]} {
  source $::env(SME_TOOL_REPORT)
}
