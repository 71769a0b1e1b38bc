set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "sme"}]
set design $::env(DESIGN)
set latency_limit [expr {[info exists ::env(LATENCY_PS)] ? $::env(LATENCY_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_PS)] ? $::env(SKEW_PS) : 80.0}]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $design]} {
  puts stderr "clock_tree: no design $design"
  exit 1
}

# SLOW CORNER
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design $top
}

# CLOCKS
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  create_clock -name clk -period 937.5 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[string match *.def $design]} {
  source $platform/setRC.tcl
  # The tree is built for clock wires on M5, as the flow estimates them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ARRIVAL AT EVERY REGISTER CLOCK PIN
# Macros are no sinks of the tree, as in sign-off: the SRAMs may be clocked early on purpose. A pin reached by
# several clocks counts for each.
set table [open [file rootname $::env(ITEMS)].arrivals.tsv w]
puts $table "pin\tclock\tlate_ps\tearly_ps"
array set latest {}
array set earliest {}
array set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    puts $table "[get_full_name $pin]\t$name\t$late\t$early"
    if {![info exists latest($name)] || $late > $latest($name)} {
      set latest($name) $late
    }
    if {![info exists earliest($name)] || $late < $earliest($name)} {
      set earliest($name) $late
    }
    incr sinks($name)
  }
}
close $table

set items [open $::env(ITEMS) w]
if {[array size sinks] == 0} {
  puts $items "FAIL\tclock_tree.sinks\t0\tno clock pin is reached by a clock"
}
foreach name [lsort [array names sinks]] {
  set latency [expr {$latest($name)}]
  set skew [expr {$latest($name) - $earliest($name)}]
  set status [expr {$latency <= $latency_limit ? "PASS" : "FAIL"}]
  puts $items [format "%s\tclock_tree.%s.latency\t%.1f\tinsertion delay at SS over %d clock pins, limit %.0f ps" \
    $status $name $latency $sinks($name) $latency_limit]
  set status [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts $items [format "%s\tclock_tree.%s.skew\t%.1f\tspread of the late arrivals at SS, limit %.0f ps" \
    $status $name $skew $skew_limit]
  puts [format "%-6s %6d pins  insertion %7.1f ps  skew %6.1f ps" $name $sinks($name) $latency $skew]
}
close $items
