set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SCAN TIE
# The scan inputs wait on one tie cell until the chains are stitched after global placement.
set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# SCAN FLOPS
# A master cannot be swapped for one with more pins, so each plain flop is made again as the scan flop of the
# same drive and flavour, under its own name and on its own nets. The reset synchronizer stays out of the
# chains: its first two flops have an asynchronous reset, which no scan flop has, and test_mode bypasses the
# other three.
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[string match *u_reset_sync* [$inst getName]]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr replaced
}
utl::report "Scan: $replaced flops replaced by scan flops"
