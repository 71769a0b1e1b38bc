set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "sme"}]
set netlist $::env(NETLIST)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![file exists $netlist]} {
  puts stderr "leakage_tt: no netlist $netlist"
  exit 1
}

# TYPICAL LIBRARIES
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
# The SRAM macros have one Liberty view, so their leakage is an estimate at any corner.
set macros {fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $netlist
if {![link_design $top]} {
  puts stderr "leakage_tt: $netlist does not link"
  exit 1
}

# LEAKAGE BY FLAVOR
set scene [sta::cmd_scene]
array set leakage {SL 0.0 L 0.0 R 0.0 macro 0.0 other 0.0}
array set count {SL 0 L 0 R 0 macro 0 other 0}
set unknown {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set power [lindex [sta::instance_power $cell $scene] 2]
  if {[lsearch -exact $macros $master] >= 0} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } elseif {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unknown $master
    continue
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    set kind $flavor
  } else {
    set kind other
    lappend unknown $master
  }
  set leakage($kind) [expr {$leakage($kind) + $power}]
  incr count($kind)
}
if {[llength $unknown] > 0} {
  puts stderr "leakage_tt: cells without a typical view: [lsort -unique $unknown]"
  exit 1
}

set cells_uw [expr {1e6 * ($leakage(SL) + $leakage(L) + $leakage(R))}]
set macro_uw [expr {1e6 * $leakage(macro)}]
set total_uw [expr {$cells_uw + $macro_uw}]
puts [format "%-8s %8s %12s" flavor cells leakage_uW]
foreach kind {SL L R} name {SLVT LVT RVT} {
  puts [format "%-8s %8d %12.3f" $name $count($kind) [expr {1e6 * $leakage($kind)}]]
}
puts [format "%-8s %8d %12.3f (estimate)" SRAM $count(macro) $macro_uw]
puts [format "%-8s %8s %12.3f (estimate, includes the SRAMs)" total "" $total_uw]

set items [open $::env(ITEMS) w]
puts $items [format "PASS\tleakage_tt.cells\t%.3f\tstandard-cell leakage at TT, uW" $cells_uw]
puts $items [format "PASS\tleakage_tt.sram\t%.3f\tSRAM leakage at TT, uW, an estimate from the macros' only view" $macro_uw]
puts $items [format "PASS\tleakage_tt.total\t%.3f\ttotal leakage at TT, uW, an estimate because of the SRAMs" $total_uw]
close $items
