# PINS OF THE COMPACT PART
# Every signal pin keeps the edge, the layer, the shape and the order along the edge that it has in release 1.2's
# final DEF. Along each edge the pins are spread over the range that the macros leave free there, as in release
# 1.2, in proportion to their old places, and each then moves to the nearest place that keeps its own track and two
# tracks from its neighbour. The pins are fixed, so the stock pin placer that follows has nothing left to place.
source $::env(DESIGN_DIR)/reference_def.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set reference [sme_read_reference_def $::env(SME_REFERENCE_DEF) $macro_masters]
set pins [dict get $reference pins]
lassign [dict get $reference die] - - old_width old_height
set die [$block getDieArea]
set new_width [ord::dbu_to_microns [$die xMax]]
set new_height [ord::dbu_to_microns [$die yMax]]

# FREE RANGES
# North pins end 2 um short of the staging macros and south pins 2 um short of the accumulator, on both layouts.
set edge_clearance 2.0
set old_north_end $old_width
set old_south_end $old_width
dict for {name place} [dict get $reference macros] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "reference macro $name is not in the design"
  }
  set west [expr {[lindex $place 0] - $edge_clearance}]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set old_north_end [expr {min($old_north_end, $west)}] }
    fakeregfile_128x64 { set old_south_end [expr {min($old_south_end, $west)}] }
  }
}
set new_north_end $new_width
set new_south_end $new_width
foreach inst [$block getInsts] {
  set west [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $edge_clearance}]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set new_north_end [expr {min($new_north_end, $west)}] }
    fakeregfile_128x64 { set new_south_end [expr {min($new_south_end, $west)}] }
  }
}
set ranges [dict create \
  north [list $edge_clearance $old_north_end $edge_clearance $new_north_end] \
  south [list $edge_clearance $old_south_end $edge_clearance $new_south_end] \
  west [list $edge_clearance [expr {$old_height - $edge_clearance}] $edge_clearance [expr {$new_height - $edge_clearance}]] \
  east [list $edge_clearance [expr {$old_height - $edge_clearance}] $edge_clearance [expr {$new_height - $edge_clearance}]]]

# EDGES AND ORDER
set by_edge [dict create north {} south {} west {} east {}]
dict for {name pin} $pins {
  lassign $pin layer_name rect x y
  if {$x <= 0.5} {
    set edge west
    set along $y
  } elseif {$x >= $old_width - 0.5} {
    set edge east
    set along $y
  } elseif {$y <= 0.5} {
    set edge south
    set along $x
  } elseif {$y >= $old_height - 0.5} {
    set edge north
    set along $x
  } else {
    utl::error FLW 935 "reference pin $name at ($x, $y) lies on no edge"
  }
  if {[$tech findLayer $layer_name] eq "NULL"} {
    utl::error FLW 936 "pin $name is on an unknown layer $layer_name"
  }
  dict lappend by_edge $edge [list $along $name]
}

# PLACES
# A forward pass keeps two tracks after each pin, and a backward pass pulls the last pins back inside the range.
proc on_track {place old pitch rounding} {
  return [expr {$old + [$rounding [expr {($place - $old) / $pitch}]] * $pitch}]
}
proc nearest {value} {
  return [expr {round($value)}]
}
proc down {value} {
  return [expr {floor($value + 1e-6)}]
}
set placed 0
dict for {edge entries} $by_edge {
  if {![llength $entries]} {
    continue
  }
  lassign [dict get $ranges $edge] old_low old_high new_low new_high
  set scale [expr {($new_high - $new_low) / ($old_high - $old_low)}]
  set entries [lsort -real -index 0 $entries]
  set places {}
  set last -1e9
  foreach entry $entries {
    lassign $entry along name
    set pitch [ord::dbu_to_microns [[$tech findLayer [lindex [dict get $pins $name] 0]] getPitch]]
    set target [expr {max($new_low + ($along - $old_low) * $scale, $last + 2 * $pitch)}]
    set last [on_track $target $along $pitch nearest]
    if {$last < $target - 1e-6} {
      set last [expr {$last + $pitch}]
    }
    lappend places $last
  }
  set next [expr {$new_high + 1e9}]
  for {set index [expr {[llength $entries] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $entries $index] along name
    set pitch [ord::dbu_to_microns [[$tech findLayer [lindex [dict get $pins $name] 0]] getPitch]]
    set limit [expr {min($new_high, $next - 2 * $pitch)}]
    if {[lindex $places $index] > $limit + 1e-6} {
      lset places $index [on_track $limit $along $pitch down]
    }
    set next [lindex $places $index]
  }
  if {[lindex $places 0] < $new_low - 1e-6} {
    utl::error FLW 937 "the [llength $entries] pins of the $edge edge do not fit between $new_low and $new_high um"
  }

  foreach entry $entries moved $places {
    lassign $entry along name
    lassign [dict get $pins $name] layer_name rect x y
    set layer [$tech findLayer $layer_name]
    switch $edge {
      west { set x_new $x; set y_new $moved }
      east { set x_new [expr {$new_width - ($old_width - $x)}]; set y_new $moved }
      south { set x_new $moved; set y_new $y }
      north { set x_new $moved; set y_new [expr {$new_height - ($old_height - $y)}] }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 938 "reference pin $name is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    lassign $rect rx0 ry0 rx1 ry1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [ord::microns_to_dbu [expr {$x_new + $rx0}]] [ord::microns_to_dbu [expr {$y_new + $ry0}]] \
      [ord::microns_to_dbu [expr {$x_new + $rx1}]] [ord::microns_to_dbu [expr {$y_new + $ry1}]]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  utl::report "Pins: [llength $entries] on the $edge edge from [format %.3f [lindex $places 0]] to\
    [format %.3f [lindex $places end]] um, within [format %.3f $new_low] to [format %.3f $new_high] um"
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isSpecial]} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  utl::error FLW 939 "$placed pins placed, and the design has $signal_ports signal ports"
}
