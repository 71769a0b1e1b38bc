set block [ord::get_db_block]
set chain_count 8
set stripe [expr {8 * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]

# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a flop's clock pin, through clock gates, buffers and inverters.
proc clock_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# DOMAINS
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  dict set domain $inst [clock_of [[$inst findITerm CLK] getNet]]
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on one, so that the scan output never samples a flop that may be metastable. They are
# the synchronizers' first flops, and any flop whose data comes straight from a flop of the other clock.
set first_stages [dict create]
foreach inst $flops {
  set first [regexp {sync\.meta} [$inst getName]]
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver ne ""} {
    set source [$driver getInst]
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      set first 1
    }
  }
  dict set first_stages $inst $first
}

# ORDER BY LOCATION
# The flops are walked in horizontal stripes of eight rows, east and west in turn, so that each link of a chain
# is short and the clk chains cover neighbouring regions.
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $stripe)}]
  set x [ord::dbu_to_microns $x]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

# CHAINS
# Chain 0 takes the hclk flops, and chains 1 to 7 share the clk flops in runs of the walk that differ by one flop
# at most.
set fabric {}
set core {}
foreach inst $ordered {
  switch [dict get $domain $inst] {
    hclk { lappend fabric $inst }
    clk { lappend core $inst }
    default { utl::error FLW 911 "[$inst getName] is clocked by neither clk nor hclk" }
  }
}
set chains [list $fabric]
set core_chains [expr {$chain_count - 1}]
set start 0
for {set k 0} {$k < $core_chains} {incr k} {
  set length [expr {[llength $core] / $core_chains + ($k < [llength $core] % $core_chains)}]
  lappend chains [lrange $core $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain that would end on a synchronizer's first stage ends on the nearest flop before it instead.
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [dict get $first_stages [lindex $chain $i]]} {incr i -1} {}
  if {$i != $last} {
    set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
  }
  lappend fixed $chain
}
set chains $fixed

# The constant that synthesis put on a scan output goes, with any port buffer in front of it.
proc remove_driver {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$input getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      remove_driver $input
      odb::dbNet_destroy $input
    }
  }
}

# SCAN OUTPUT NETS
# Synthesis ties every scan output to one net, which may also hold constant inputs of cells. Each output gets a
# net of its own, and the constant goes only where nothing else reads it.
set tied {}
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [$bterm getNet]
  if {$net ni $tied} {
    lappend tied $net
  }
  $bterm disconnect
}
foreach net $tied {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    remove_driver $net
    odb::dbNet_destroy $net
  }
}
for {set k 0} {$k < $chain_count} {incr k} {
  set name "scan_out\[$k\]"
  set held [$block findNet $name]
  if {$held ne "NULL"} {
    $held rename "scan_out_${k}_tied"
  }
  [$block findBTerm $name] connect [odb::dbNet_create $block $name]
}

# PORT BUFFERS
# Every scan port gets a buffer of its own beside its pin.
proc place_at_pin {inst port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
}

proc port_buffer {port {source ""}} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $::buffer_master ${name}_buffer]
  place_at_pin $buffer $port
  if {$source eq ""} {
    set net [odb::dbNet_create $block ${name}_chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    return $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  return $port_net
}

# STITCHING
# The scan flop has only QN, so each flop inverts the pattern, and a chain of odd length inverts it end to end.
# Each chain reaches its port buffer through an AND with scan_en, so that the output is 0 in functional mode,
# where the chain's last flop has no reset.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet] ;# at the pin, ahead of the scan enable tree
set record [open $::env(RESULTS_DIR)/scan_chains.f w]
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "+chains=$chain_count"
puts $table "chain\tposition\tflop"
set k 0
foreach chain $chains {
  set previous [port_buffer "scan_in\[$k\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table "$k\t[incr position]\t[$inst getName]"
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_${k}_gate]
  place_at_pin $gate "scan_out\[$k\]"
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block scan_out_${k}_gated]
  [$gate findITerm Y] connect $gated
  port_buffer "scan_out\[$k\]" $gated
  puts $record "+length$k=[llength $chain]"
  puts $record "+invert$k=[expr {[llength $chain] % 2}]"
  utl::report "Scan chain $k: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr k
}
close $record
close $table

set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  utl::error FLW 912 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

global_connect
