# Buffers and inverters of the scan_en tree of a layout, by master, and the pins that the tree reaches.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DESIGN)
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts stderr "scan_enable_tree: no scan_en net in $::env(DESIGN)"
  exit 1
}

# TREE WALK
set counts [dict create]
set sinks 0
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      incr sinks
      continue
    }
    dict incr counts $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# REPORT
set flavours [dict create R 0 L 0 SL 0]
dict for {master count} $counts {
  regexp {_(R|L|SL)$} $master -> flavour
  dict incr flavours $flavour $count
}
puts "scan_en tree: [tcl::mathop::+ 0 {*}[dict values $counts]] buffers and inverters, $sinks pins reached;\
  RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]"
foreach master [lsort [dict keys $counts]] {
  puts "  $master [dict get $counts $master]"
}
