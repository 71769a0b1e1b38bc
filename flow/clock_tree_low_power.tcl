set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on the upper layers, and M5 has about 19 ohm/um against the platform's estimate of 51.
set_wire_rc -clock -layer M5

# MACRO GATES
# Each SRAM clock pin is driven by a clock gate of its own. Those gates stay out of the sizing by sinks below: each
# becomes the strongest LVT gate, which drives its one 25 fF pin about as fast as the compact part's BUFx12f drove
# it, so that no SRAM is clocked later than there.
proc macro_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

set macro_gate_master ICGx8DC_ASAP7_75t_L
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [macro_clock_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} {
    continue
  }
  if {[llength $pins] != 1 || [llength [[[$inst findITerm GCLK] getNet] getITerms]] != 2} {
    utl::error FLW 1 "Clock tree: gate [$inst getName] drives [llength $pins] SRAM clock pins and other loads, not one pin"
  }
  replace_cell [$inst getName] $macro_gate_master
  lappend macro_gates $inst
}
if {[llength $macro_gates] != 10} {
  utl::error FLW 2 "Clock tree: [llength $macro_gates] macro gates, not 10"
}

# CLOCK GATES
# The RTL's other gates are the RVT x1 cell. Each becomes the LVT gate whose drive suits the registers behind it, so
# that the gate adds little to the insertion delay, and is kept from later repairs, which would resize it to SLVT.
set gate_sizes {32 ICGx2_ASAP7_75t_L 128 ICGx3_ASAP7_75t_L 100000 ICGx4_ASAP7_75t_L}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {most cell} $gate_sizes {
    if {$sinks <= $most} {
      replace_cell [$inst getName] $cell
      $inst setDoNotTouch 1
      break
    }
  }
}

# MACRO GATES OFF THE TREE
# The tree builder would put the macro gates on a branch of their own. Their clock pins leave the tree here and
# join it again below, at the register tree's leaves.
foreach inst $macro_gates {
  [$inst findITerm CLK] disconnect
}

# TREE
# LVT buffers only: an RVT tree of this size would take some 380 ps at SS against the 350 ps limit. The tool's
# own bounds on skew and slew come in SME_TREE_OPTIONS.
# Revision B aims the tree at a slew of 30 ps where the tool's own aim is 37.8 ps. At that aim, on this placement,
# the tree builder put a lone root beside the clk port over one buffer at the die's centre, and every clock gate a
# level deeper than in the compact part (gates at levels 4 to 6 against 3 to 6), so the registers sat at levels 7
# and 8 and were clocked some 39 ps later at SS and 19 ps at FF than the compact part's (record of run 38). The
# added lateness grew 2.6 times from FF to SS, as that of slow edges does. At the sharper aim the root sits at the
# centre, the gates at levels 2 to 6 and the registers at 5 to 7, as in the compact part.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(SME_TREE_OPTIONS)] ? $::env(SME_TREE_OPTIONS) : ""}]
lappend tree_options -max_slew $::env(SME_TREE_SLEW)
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$tree_options

# MACRO GATES ON THE REGISTER TREE
# Each SRAM keeps the compact part's own LVT buffer beside its clock pins, which now drives the SRAM's gates, and
# the buffer is fed from the register tree above the nearest leaf buffer of ungated clk registers, so that the
# SRAM is clocked ahead of the registers that write it and its 50 ps hold time needs fewer hold cells. The feed
# point is found from the SRAM's first clock pin as there. The tree builder never sees the gates. The eight
# register file gates, hung on the buffers' feed net themselves, loaded it with 54 fF and clocked the register
# files 10 to 20 ps later than in the compact part at FF; fed a level higher, they slowed the whole branch below.
# Behind a buffer fed a level higher, each gate clocks its pin earlier than in the compact part, and each feed net
# carries one buffer input for each SRAM, as there.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated_clk {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && ![dict exists $leaf_buffers [$driver getInst]] && [ungated_clk $net]} {
    dict set leaf_buffers [$driver getInst] 1
  }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_levels 3
set offset [ord::microns_to_dbu 3.0]
set index 0
set gate_of_pin [dict create]
foreach gate $macro_gates {
  dict set gate_of_pin [lindex [macro_clock_pins [[$gate findITerm GCLK] getNet]] 0] $gate
}
foreach inst [lsort -unique [lmap pin [dict keys $gate_of_pin] { $pin getInst }]] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[dict exists $gate_of_pin $iterm]} {
      lappend pins $iterm
    }
  }
  set gates [lmap pin $pins { dict get $gate_of_pin $pin }]
  set pin_box [[lindex $pins 0] getBBox]
  set macro_box [$inst getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $offset : [$macro_box xMax] + $offset}]
  set nearest ""
  dict for {leaf _} $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $leaf
      set shortest $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $feed_levels} {incr level} {
    set parent [driver_of $feed]
    if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$parent getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  foreach gate $gates pin $pins {
    $gate setLocation $x [[$pin getBBox] yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
    $gate setDoNotTouch 1
    utl::report "Clock tree: [$inst getName]/[[$pin getMTerm] getName] on [$feed getName] through\
      sram_clock_buffer_$index and [$gate getName], [format %.1f [ord::dbu_to_microns $shortest]] um from leaf\
      [$nearest getName]"
  }
  incr index
}
if {$index != 6} {
  utl::error FLW 3 "Clock tree: $index SRAMs on the register tree, not 6"
}
