# VT PLAN OF THE 1.2 GHZ GRADE
# Setup repair works with LVT first and takes SLVT only where LVT is not enough. Vt recovery then takes every LVT
# or SLVT logic cell back to RVT whose pins keep a setup margin on RVT, before each hold repair, so that no hold
# buffer is sized against a fast launch that later goes back to RVT. The clock tree and the clock gates keep their
# LVT cells. Each step reports the Vt mix and the hold buffers by class, under the tag "VT:" and "HOLD:".

# Logic cells: no macro, tap, tie, filler or clock cell. Clock cells are those on a net that a clock reaches.
proc sme_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc sme_vt_mix {label} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set flavour [sme_flavour [$master getName]]
    if {$flavour ne ""} {
      dict incr counts $flavour
      incr total
    }
  }
  set text "VT: $label: $total cells"
  foreach flavour {R L SL} {
    append text [format " %sVT %d (%.1f%%)" $flavour [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
  }
  utl::report $text
  return $counts
}

# Worst setup slack in ps, the kit's time unit; the timer's own figure is in seconds.
proc sme_worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Setup repair in two passes: SLVT barred, then free. The flow's own barred cells stay barred.
proc sme_repair_setup {margin} {
  set slvt [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $slvt
  repair_timing -setup -setup_margin $margin -verbose
  unset_dont_use $slvt
  set_dont_use $::env(DONT_USE_CELLS)
  set worst [sme_worst_setup]
  utl::report "VT: after the LVT pass the worst setup slack is [format %.1f $worst] ps"
  if {$worst < $margin} {
    repair_timing -setup -setup_margin $margin -verbose
  }
}

proc sme_clock_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set cells $inst 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set cells $inst 1
        break
      }
    }
  }
  return $cells
}

proc sme_inst_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Vt recovery: every LVT or SLVT logic cell whose pins keep at least margin ps of setup slack goes to RVT, most
# slack first. A swap that takes a pin below the margin is taken back.
proc sme_recover_vt {margin label} {
  set db [ord::get_db]
  set skip [sme_clock_cells]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set flavour [sme_flavour $master]
    if {$flavour ni {L SL} || [dict exists $skip $inst]} {
      continue
    }
    set rvt [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
    if {[$db findMaster $rvt] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    lappend candidates [list $name $master $rvt [sme_inst_slack $name]]
  }
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate name master rvt slack
    if {$slack < $margin} {
      incr kept
      continue
    }
    replace_cell $name $rvt
    if {[sme_inst_slack $name] < $margin} {
      replace_cell $name $master
      incr kept
    } else {
      incr swapped
    }
  }
  utl::report "VT: $label: recovery took $swapped of [llength $candidates] LVT and SLVT logic cells to RVT, $kept kept,\
    worst setup slack [format %.1f [sme_worst_setup]] ps"
}

# Hold buffers by class: what the chain of buffers from a hold cell ends on.
proc sme_hold_classes {label} {
  set counts [dict create scan_link 0 data 0 sram 0 port 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set class other
    set ends [sme_buffer_ends $inst 0]
    if {[lsearch $ends port] >= 0} {
      set class port
    } elseif {[lsearch $ends sram] >= 0} {
      set class sram
    } elseif {[lsearch $ends data] >= 0} {
      set class data
    } elseif {[lsearch $ends scan_link] >= 0} {
      set class scan_link
    }
    dict incr counts $class
  }
  set text "HOLD: $label: $total hold buffers"
  dict for {class count} $counts {
    append text " $class $count"
  }
  utl::report $text
}

proc sme_buffer_ends {inst depth} {
  set ends {}
  if {$depth > 40} {
    return other
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend ends port
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set next [$load getInst]
      set master [$next getMaster]
      if {[$master isBlock]} {
        lappend ends sram
      } elseif {[string match hold* [$next getName]] || [string match BUF* [$master getName]]} {
        lappend ends {*}[sme_buffer_ends $next [expr {$depth + 1}]]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend ends scan_link
      } else {
        lappend ends data
      }
    }
  }
  return $ends
}
