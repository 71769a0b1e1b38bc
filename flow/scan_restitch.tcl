set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  concat $loads [$net getBTerms]
}

# CLOCK TREE ABOVE THE FLOPS
# Each clock cell's parent is the driver of its clock input, up to the port. A flop's leaf is the cell that drives
# its clock pin, a buffer of the tree or a clock gate.
set ::parent [dict create]
set ::root_of [dict create]
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return ""
}

proc climb {node} {
  set path {}
  while {![dict exists $::root_of $node]} {
    lappend path $node
    set net [clock_input $node]
    if {$net eq "" || $net eq "NULL"} {
      set root ""
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      dict set ::parent $node $root
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set root ""
      break
    }
    dict set ::parent $node [$driver getInst]
    set node [$driver getInst]
  }
  if {[dict exists $::root_of $node]} {
    set root [dict get $::root_of $node]
  }
  foreach step $path {
    dict set ::root_of $step $root
  }
  return $root
}

# FLOPS BY LEAF
# The spare flops have their clock tied and stay off the chains.
# The flow sources this file inside a procedure, so what the procedures share is global.
set ::domain [dict create]
set ::leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} {
    utl::error FLW 921 "[$inst getName] has no clock driver"
  }
  set leaf [$driver getInst]
  set clock [climb $leaf]
  if {$clock ni {clk hclk}} {
    utl::error FLW 922 "[$inst getName] is clocked by neither clk nor hclk"
  }
  dict set ::domain $inst $clock
  dict lappend ::leaf_flops $leaf $inst
}

# SUBTREES
# Every clock cell knows its children and the centre and count of the flops below it.
set ::children [dict create]
dict for {node up} $::parent {
  dict lappend ::children $up $node
}
set ::weight [dict create]
proc add_weight {node x y} {
  while 1 {
    if {[dict exists $::weight $node]} {
      lassign [dict get $::weight $node] sum_x sum_y count
    } else {
      lassign {0 0 0} sum_x sum_y count
    }
    dict set ::weight $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    if {![dict exists $::parent $node]} {
      break
    }
    set node [dict get $::parent $node]
  }
}
dict for {leaf flops} $::leaf_flops {
  foreach inst $flops {
    lassign [$inst getLocation] x y
    add_weight $leaf $x $y
  }
}

proc centre {node} {
  lassign [dict get $::weight $node] sum_x sum_y count
  list [expr {$sum_x / double($count)}] [expr {$sum_y / double($count)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# WALK
# The tree is walked depth first, so that the flops of one leaf are consecutive and the leaves of one parent
# follow each other. At each cell the nearest of its own flops and its subtrees comes next, and a leaf's flops are
# taken nearest first, which keeps the scan wire short.
proc walk {node} {
  set items {}
  if {[dict exists $::leaf_flops $node]} {
    foreach inst [dict get $::leaf_flops $node] {
      lassign [$inst getLocation] x y
      lappend items [list flop $inst [list $x $y]]
    }
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      if {[dict exists $::weight $child]} {
        lappend items [list tree $child [centre $child]]
      }
    }
  }
  while {[llength $items]} {
    set best 0
    set shortest [distance [lindex $items 0 2] $::position]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set gap [distance [lindex $items $i 2] $::position]
      if {$gap < $shortest} {
        set best $i
        set shortest $gap
      }
    }
    lassign [lindex $items $best] kind object place
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::walked $object
      set ::position $place
    } else {
      walk $object
    }
  }
}

proc pin_place {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin]
}

set orders [dict create]
foreach {clock first_port} {hclk scan_in[0] clk scan_in[1]} {
  set ::walked {}
  set ::position [pin_place $first_port]
  dict for {node up} $::parent {
    if {$up eq $clock} {
      walk $node
    }
  }
  dict set orders $clock $::walked
}

# CHAINS
# Chain 0 takes the hclk flops, and chains 1 to 7 share the clk flops in runs of the walk that differ by one flop
# at most.
set core [dict get $orders clk]
set chains [list [dict get $orders hclk]]
set core_chains [expr {$chain_count - 1}]
set start 0
for {set k 0} {$k < $core_chains} {incr k} {
  set length [expr {[llength $core] / $core_chains + ($k < [llength $core] % $core_chains)}]
  lappend chains [lrange $core $start [expr {$start + $length - 1}]]
  incr start $length
}
set scanned [tcl::mathop::+ {*}[lmap chain $chains { llength $chain }]]
if {$scanned != [dict size $::domain]} {
  utl::error FLW 923 "the walk reached $scanned of [dict size $::domain] scan flops"
}

# CHAIN ENDS
# A chain must not end on a synchronizer's first stage, so that the scan output never samples a flop that may be
# metastable. Such a chain ends on the nearest flop before it instead.
proc first_stage {inst} {
  if {[regexp {sync\.meta} [$inst getName]]} {
    return 1
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  expr {[dict exists $::domain $source] && [dict get $::domain $source] ne [dict get $::domain $inst]}
}
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [first_stage [lindex $chain $i]]} {incr i -1} {}
  if {$i != $last} {
    set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
  }
  lappend fixed $chain
}
set chains $fixed

# RESTITCH
# Each scan input and each chain's output gate leave their old nets, and join the new previous flop's output. A
# buffer that served only the old links is removed with its net.
# Each chain starts on the net that its first flop's scan input takes from the scan_in port, behind the port's
# buffers, which the repairs may have replaced by others or by pairs of inverters.
set starts [dict create]
dict for {inst _} $::domain {
  set net [[$inst findITerm SI] getNet]
  set source $net
  for {set depth 0} {$depth < 20} {incr depth} {
    set ports [$source getBTerms]
    if {[llength $ports]} {
      set port [[lindex $ports 0] getName]
      if {[regexp {^scan_in\[(\d+)\]$} $port -> k]} {
        dict set starts $k $net
      }
      break
    }
    set driver [driver_of $source]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
}
if {[dict size $starts] != $chain_count} {
  utl::error FLW 924 "scan inputs behind [dict size $starts] of the $chain_count scan_in ports"
}

set left {}
set k 0
foreach chain $chains {
  set previous [dict get $starts $k]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    lappend left [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [[$block findInst scan_out_${k}_gate] findITerm A]
  lappend left [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $previous
  incr k
}

set removed 0
while {[llength $left]} {
  set net [lindex $left 0]
  set left [lrange $left 1 end]
  if {[llength [loads_of $net]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      lappend left $input
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# ORDER FILES
# The tester shifts the chains in this order, so it is written here and kept with the stage.
set record [open $::env(RESULTS_DIR)/scan_chains.f w]
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "+chains=$chain_count"
puts $table "chain\tposition\tflop"
set k 0
foreach chain $chains {
  set crossings 0
  set wire 0
  set position 0
  foreach inst $chain {
    if {$position} {
      set before [lindex $chain [expr {$position - 1}]]
      incr crossings [expr {[[$before findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
      set wire [expr {$wire + [distance [$before getLocation] [$inst getLocation]]}]
    }
    puts $table "$k\t[incr position]\t[$inst getName]"
  }
  puts $record "+length$k=[llength $chain]"
  puts $record "+invert$k=[expr {[llength $chain] % 2}]"
  utl::report "Scan chain $k: [llength $chain] flops, $crossings leaf changes,\
    [format %.0f [ord::dbu_to_microns $wire]] um between flops, from [[lindex $chain 0] getName] to\
    [[lindex $chain end] getName]"
  incr k
}
close $record
close $table
utl::report "Scan chains restitched on the clock tree, $removed buffers of the old links removed"
