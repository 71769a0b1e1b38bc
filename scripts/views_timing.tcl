set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "sme"}]
if {![llength $::env(LIBS)]} {
  puts stderr "views_timing: no libraries"
  exit 1
}
foreach file [concat $::env(LIBS) [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $file]} {
    puts stderr "views_timing: no file $file"
    exit 1
  }
}

# LIBRARIES OF THE CORNER
suppress_msg 1212
foreach file $::env(LIBS) {
  read_liberty $file
}

read_verilog $::env(NETLIST)
if {![link_design $top]} {
  puts stderr "views_timing: $::env(NETLIST) does not link"
  exit 1
}

# WRITTEN CONSTRAINTS
# The parasitics are read again after the constraints, because the timer keeps the reduced nets that it built
# for an earlier arrival and a later set_load would not reach them.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# WORST SLACK BY CHECK AND CLOCK
set worst [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set role [string map {"output " "" " " _} [$end check_role]]
    if {[[$end pin] is_top_level_port]} {
      set role output_$role
    }
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$end slack]]
    set key [list $side $role $clock]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [$end pin]]]
    }
  }
}
set table [open $::env(REPORT) w]
puts $table "side\tcheck\tclock\tslack_ps\tendpoint"
dict for {key value} $worst {
  puts $table [join [concat $key [list [format %.3f [lindex $value 0]] [lindex $value 1]]] \t]
}
close $table
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
