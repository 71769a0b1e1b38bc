set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on the upper layers, and M5 has about 19 ohm/um against the platform's estimate of 51.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The RTL's gates are the RVT x1 cell. Each becomes the LVT gate whose drive suits the registers behind it, so
# that the gate adds little to the insertion delay, and is kept from later repairs, which would resize it to SLVT.
set gate_sizes {32 ICGx2_ASAP7_75t_L 128 ICGx3_ASAP7_75t_L 100000 ICGx4_ASAP7_75t_L}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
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

# SRAM CLOCK PINS
# The tree builder would put the six SRAMs on a branch of their own. Their clock pins leave the tree here and
# join it again below, at the register tree's leaves.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# TREE
# LVT buffers only: an RVT tree of this size would take some 380 ps at SS against the 350 ps limit. The tool's
# own bounds on skew and slew come in SME_TREE_OPTIONS.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(SME_TREE_OPTIONS)] ? $::env(SME_TREE_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$tree_options

# SRAMS ON THE REGISTER TREE
# Each SRAM gets an LVT buffer of its own beside its clock pins, strong enough for their 25 fF each. It is fed
# two levels above the nearest leaf buffer of ungated clk registers, so that the SRAM is clocked ahead of the
# registers that write it and its 50 ps hold time needs fewer hold cells. The tree builder never sees the macros,
# because it once put all eight register file clock pins on one leaf. Fed one level above, the register files were
# clocked 7 to 12 ps after their registers at FF, and with a weaker buffer one level lower up to 64 ps after.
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
set feed_levels 2
set offset [ord::microns_to_dbu 3.0]
set index 0
foreach inst [lsort -unique [lmap iterm $sram_pins { $iterm getInst }]] {
  set pins [lmap iterm $sram_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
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
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setDoNotTouch 1
  utl::report "Clock tree: [$inst getName] on [$feed getName] through sram_clock_buffer_$index,\
    [format %.1f [ord::dbu_to_microns $shortest]] um from leaf [$nearest getName]"
  incr index
}
