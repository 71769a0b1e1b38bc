set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER CONTENTS
# A late fix here is a changed control term, a select, an inverted polarity, a buffered net or one more register.
# ASAP7 has no mux cell, so a 2:1 select is built from the AO22 and one of the inverters.
set cluster_cells {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI21x1_ASAP7_75t_R 1
  oai   OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  mux   AO22x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# SITES
# Cluster centres lie on a 20 um grid that starts half a pitch inside the core. A centre closer than 5 um to the
# core's edge moves inward to that margin, so that the compact core keeps its north row of clusters, 3.36 um below
# the core's top edge, where the register handshake lives. A centre within 5 um of a macro,
# which covers the 2 um halo and the first cell rows beside it, moves just clear of that zone by the shortest
# way, if that stays within half a pitch and inside the core. This keeps a cluster in the channels between the
# register-file macros.
set pitch [ord::microns_to_dbu 20.0]
set keep_out [ord::microns_to_dbu 5.0]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}

proc spare_site_free {x y boxes core margin} {
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    # A centre beyond the core's margin moves inward to it rather than being dropped.
    set cx [expr {min(max($x, [$core xMin] + $keep_out), [$core xMax] - $keep_out)}]
    set cy [expr {min(max($y, [$core yMin] + $keep_out), [$core yMax] - $keep_out)}]
    set candidates [list [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        foreach {nx ny} [list [expr {$x0 - 1}] $cy [expr {$x1 + 1}] $cy $cx [expr {$y0 - 1}] $cx [expr {$y1 + 1}]] {
          lappend candidates [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate shift nx ny
      if {$shift <= $pitch / 2 && [spare_site_free $nx $ny $macro_boxes $core $keep_out]} {
        lappend sites [list $x $y $nx $ny]
        break
      }
    }
  }
}

# CLUSTERS
# Every input is tied low by the cluster's own tie cell, and every output is left unconnected. The gates and the
# tie net are kept from repair. The flop is not, since a kept flop stops the tree builder, and it needs no
# protection: its clock is tied, so neither the tree nor the repairs see it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
foreach site $sites {
  lassign $site grid_x grid_y x y
  set label [format "r%02dc%02d" [expr {($grid_y - [$core yMin]) / $pitch}] [expr {($grid_x - [$core xMin]) / $pitch}]]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set tie [odb::dbInst_create $block $tie_master spare_${label}_tie]
  set tie_net [odb::dbNet_create $block spare_${label}_low]
  [$tie findITerm L] connect $tie_net
  $tie setPlacementStatus PLACED
  incr count

  set width [[$tie getMaster] getWidth]
  foreach {kind name number} $cluster_cells {
    incr width [expr {$number * [[$db findMaster $name] getWidth]}]
  }
  set left [expr {$x - $width / 2}]
  $tie setLocation $left $y
  incr left [[$tie getMaster] getWidth]
  set kept [list $tie]
  foreach {kind name number} $cluster_cells {
    set master [$db findMaster $name]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      if {$kind ne "flop"} {
        lappend kept $inst
      }
      set left [expr {$left + [$master getWidth]}]
      incr count
    }
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
global_connect
utl::report "Spare cells: $count in [llength $sites] clusters at a pitch of [ord::dbu_to_microns $pitch] um"
