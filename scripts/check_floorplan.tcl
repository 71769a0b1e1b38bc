set design $::env(DESIGN)
set config $::env(CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $design $config] {
  if {![file exists $file]} {
    puts stderr "check_floorplan: no file $file"
    exit 1
  }
}

# TARGETS
set target_utilization 54.0
set utilization_tolerance 3.0
set target_aspect 1.5
set aspect_tolerance 0.02
set channel_min 14.0
set flush_tolerance 0.6
if {[info exists ::env(FLUSH_TOLERANCE)] && $::env(FLUSH_TOLERANCE) ne ""} {
  set flush_tolerance $::env(FLUSH_TOLERANCE)
  if {![string is double -strict $flush_tolerance] || $flush_tolerance < 0} {
    puts stderr "check_floorplan: FLUSH_TOLERANCE is not a distance in um: $flush_tolerance"
    exit 1
  }
}
set top_signal_layer M7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $design
set block [ord::get_db_block]

set items [open $::env(ITEMS) w]
proc item {ok key figure message} {
  puts $::items [format "%s\t%s\t%s\t%s" [expr {$ok ? "PASS" : "FAIL"}] $key $figure $message]
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# FLOW SETTINGS
# An included file is read where make reads it, so a later setting wins.
proc read_settings {path} {
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set ::settings $name $value
    }
  }
  close $channel
}
set settings [dict create]
read_settings $config
set outline_only [expr {[info exists ::env(OUTLINE_ONLY)] && $::env(OUTLINE_ONLY)}]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
if {!$outline_only} {
  item [expr {$max_layer eq $top_signal_layer}] floorplan.layers.setting $max_layer \
    "MAX_ROUTING_LAYER of the flow, signals on M1 to $top_signal_layer"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set aspect [expr {([um [$die yMax]] - [um [$die yMin]]) / ([um [$die xMax]] - [um [$die xMin]])}]
if {!$outline_only} {
  item [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] floorplan.aspect [format %.3f $aspect] \
    "die height over width, target $target_aspect"
}

# Counted as sign-off counts utilisation: cells, taps and macros over the core, without fill or decap.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {[info exists ::env(DIE)] && $::env(DIE) ne ""} {
  # A die taken over from another layout is held to its size, and the utilization that follows is only reported.
  lassign $::env(DIE) die_width die_height
  set width [expr {[um [$die xMax]] - [um [$die xMin]]}]
  set height [expr {[um [$die yMax]] - [um [$die yMin]]}]
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "layout"}]
  item [expr {abs($width - $die_width) <= 0.001 && abs($height - $die_height) <= 0.001}] floorplan.die.$stage \
    [format "%.3fx%.3f" $width $height] "die width and height at $stage, um, held to $die_width x $die_height"
  item 1 floorplan.utilization.$stage [format %.1f $utilization] \
    "cells, taps and macros over the core at $stage, reported against the fixed die"
} else {
  item [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] floorplan.utilization \
    [format %.1f $utilization] \
    "cells, taps and macros over the core, target $target_utilization% within $utilization_tolerance"
}
if {$outline_only} {
  close $items
  exit 0
}

# MACROS
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The side of a macro's signal pins, from where they lie in the placed macro.
proc pin_side {inst} {
  lassign [box_of $inst] left bottom right top
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ($left + $right) / 2.0 ? "west" : "east"}]
}

set staging {}
set accumulator {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend staging $inst }
    fakeregfile_128x64 { lappend accumulator $inst }
  }
}
item [expr {[llength $staging] == 2 && [llength $accumulator] == 4}] floorplan.macros.count \
  "[llength $staging]+[llength $accumulator]" "staging and accumulator macros, planned 2 and 4"

proc flush {value edge} {
  return [expr {abs($value - $edge) <= $::flush_tolerance}]
}

# Staging banks, R0 and against the east edge, the upper one against the north edge.
set staging [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}
}}} $staging]
set index 0
foreach inst $staging {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  set orient [$inst getOrient]
  item [expr {$orient eq "R0"}] floorplan.macros.orientation.$name $orient "staging macro, planned R0"
  set ok [expr {[flush $right $core_right] && ($index > 0 || [flush $top $core_top])}]
  item $ok floorplan.macros.flush.$name [format "%.2f,%.2f" [expr {$core_right - $right}] [expr {$core_top - $top}]] \
    "distance to the east and north core edges, planned flush east[expr {$index == 0 ? " and north" : ""}]"
  incr index
}

# Accumulator halves against the south edge, low halves MY and high halves R0, the east-most against the east edge.
set accumulator [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $accumulator]
set east_most [lindex $accumulator end]
foreach inst $accumulator {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  set orient [$inst getOrient]
  # The low half holds channels 0 and 1, named low or lo, or half 0 of a generate loop.
  if {[regexp -nocase {(^|[^a-z])(low|lo)([^a-z]|$)|half\W*0} $name]} {
    set planned MY
  } elseif {[regexp -nocase {(^|[^a-z])(high|hi)([^a-z]|$)|half\W*1} $name]} {
    set planned R0
  } else {
    set planned unknown
  }
  item [expr {$orient eq $planned}] floorplan.macros.orientation.$name $orient \
    "accumulator half, planned $planned (low halves MY, high halves R0)"
  set ok [expr {[flush $bottom $core_bottom] && ($inst ne $east_most || [flush $right $core_right])}]
  item $ok floorplan.macros.flush.$name [format "%.2f,%.2f" [expr {$bottom - $core_bottom}] [expr {$core_right - $right}]] \
    "distance to the south and east core edges, planned flush south[expr {$inst eq $east_most ? " and east" : ""}]"
}

# CHANNELS IN FRONT OF MACRO PINS
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  set side [pin_side $inst]
  if {$side eq "west"} {
    set room [expr {$left - $core_left}]
  } else {
    set room [expr {$core_right - $right}]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {$other_top <= $bottom || $other_bottom >= $top} {
      continue
    }
    if {$side eq "west" && $other_right <= $left} {
      set room [expr {min($room, $left - $other_right)}]
    } elseif {$side eq "east" && $other_left >= $right} {
      set room [expr {min($room, $other_left - $right)}]
    }
  }
  item [expr {$room >= $channel_min}] floorplan.channels.$name [format %.2f $room] \
    "free width in front of the $side pin edge, at least $channel_min um"
}

# ROW GAPS
# Between macros and the core's side edges a gap is either closed or at least a channel wide.
set gaps {}
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  set west_gap [expr {$left - $core_left}]
  set east_gap [expr {$core_right - $right}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {$other_top <= $bottom || $other_bottom >= $top} {
      continue
    }
    if {$other_right <= $left} {
      set west_gap [expr {min($west_gap, $left - $other_right)}]
    }
    if {$other_left >= $right} {
      set east_gap [expr {min($east_gap, $other_left - $right)}]
    }
  }
  foreach gap [list $west_gap $east_gap] {
    if {$gap > $flush_tolerance && $gap < $channel_min} {
      lappend gaps "[format %.2f $gap] um beside [$inst getName]"
    }
  }
}
set short_rows 0
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [um [expr {[$box xMax] - [$box xMin]}]]
  set shortest [expr {min($shortest, $width)}]
  if {$width < $channel_min} {
    incr short_rows
  }
}
set findings $gaps
if {$short_rows > 0} {
  set findings [linsert $findings 0 "$short_rows rows under $channel_min um"]
}
item [expr {[llength $findings] == 0}] floorplan.row_gaps [format %.2f $shortest] \
  [expr {[llength $findings] ? [join $findings {; }] : "no row or macro gap under $channel_min um"}]

# PIN SIDES
# rf_rd_* west, north half; rf_wr_* west, south half; disp_*, clk, hclk and ahb_* north, west of the staging
# macros; scan_*, test_mode and rst_n south.
set die_left [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set middle [expr {($die_bottom + $die_top) / 2.0}]
set staging_west $die_right
foreach inst $staging {
  set staging_west [expr {min($staging_west, [lindex [box_of $inst] 0])}]
}
set groups {
  rf_rd {west north {^rf_rd_}}
  rf_wr {west south {^rf_wr_}}
  north {north {} {^(disp_|ahb_|clk$|hclk$)}}
  south {south {} {^(scan_|test_mode$|rst_n$)}}
}
array set misplaced {}
array set counted {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        lappend high_pins "$name on [$layer getName]"
      }
    }
  }
  if {$supply} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list [expr {$x - $die_left}] west [expr {$die_right - $x}] east \
    [expr {$y - $die_bottom}] south [expr {$die_top - $y}] north]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  foreach {group rule} $groups {
    lassign $rule edge half pattern
    if {![regexp $pattern $name]} {
      continue
    }
    incr counted($group)
    set ok [expr {$side eq $edge}]
    if {$half eq "north" && $y <= $middle} { set ok 0 }
    if {$half eq "south" && $y >= $middle} { set ok 0 }
    if {$group eq "north" && $x >= $staging_west} { set ok 0 }
    if {!$ok} {
      lappend misplaced($group) "$name ($side, [format %.1f $x],[format %.1f $y])"
    }
  }
}
foreach {group rule} $groups {
  set count [expr {[info exists counted($group)] ? $counted($group) : 0}]
  set wrong [expr {[info exists misplaced($group)] ? $misplaced($group) : {}}]
  set ok [expr {$count > 0 && [llength $wrong] == 0}]
  item $ok floorplan.pins.$group "[llength $wrong]/$count" \
    [expr {$ok ? "all on the planned side" : "misplaced: [join [lrange $wrong 0 4] {, }]"}]
}
item [expr {[llength $high_pins] == 0}] floorplan.layers.pins [llength $high_pins] \
  [expr {[llength $high_pins] ? "signal pins above $top_signal_layer: [join [lrange $high_pins 0 4] {, }]" : \
    "signal pins on $top_signal_layer or below"}]
close $items
