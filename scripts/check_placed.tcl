set design $::env(DESIGN)
set sdc $::env(SDC)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $design $sdc] {
  if {![file exists $file]} {
    puts stderr "check_placed: no file $file"
    exit 1
  }
}

# SLOW CORNER
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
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

# CONSTRAINTS
# One session reads one mode's constraints, as sign-off does. Every warning while they are read names an object
# that does not exist, or a command that does nothing, so each one fails.
set ::env(SIGNOFF_MODE) $mode
utl::teeStringBegin
if {[catch {read_sdc $sdc} error]} {
  puts "ERROR: $error"
}
set text [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
item [expr {[llength $warnings] == 0}] placed.$mode.sdc [llength $warnings] \
  [expr {[llength $warnings] ? [join [lrange $warnings 0 4] { | }] : "every constraint matches its objects"}]

# Inputs that the constraints bound by set_max_delay alone take no input delay. In scan shift the timer passes no
# edge through a clock gate whose test enable is held at 1, so the registers behind the gates show as
# unconstrained there; sign-off's early run times them in that mode.
set asynchronous [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : "rst_n"}]
utl::teeStringBegin
check_setup -verbose
set text [string trim [utl::teeStringEnd]]
set findings {}
set heading ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> heading]} {
    continue
  }
  set object [string trim $line]
  if {$object eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $heading] && $object in $asynchronous} {
    continue
  }
  if {$mode eq "shift" && [string match "*unconstrained endpoint*" $heading]} {
    continue
  }
  # The spare flops have their clocks tied low until a fix connects them. The spares item below holds that.
  if {[string match "*unclocked register*" $heading] && [string match spare_*_flop*/CLK $object]} {
    continue
  }
  lappend findings "$heading: $object"
}
item [expr {[llength $findings] == 0}] placed.$mode.check_setup [llength $findings] \
  [expr {[llength $findings] ? [join [lrange $findings 0 5] { | }] : "no unconstrained endpoint, unclocked register or loop"}]

# The layout itself is judged once, in the session of the functional constraints.
if {$mode ne "func"} {
  close $items
  exit 0
}

# MACROS
# The cells are only globally placed here, so legality is judged for the macros alone.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
item [expr {[llength $macros] > 0 && [llength $problems] == 0}] placed.macros [llength $macros] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "[llength $macros] macros fixed, inside the core, on the grid and apart"}]

# SUPPLY PINS
set open_pins {}
set count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set unfed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    lappend unfed [$net getName]
  }
}
item [expr {$count > 0 && [llength $open_pins] == 0 && [llength $unfed] == 0}] placed.supply [llength $open_pins] \
  [expr {[llength $open_pins] + [llength $unfed] ? "unconnected: [join [lrange $open_pins 0 5] {, }]; nets without block pins: $unfed" : \
    "$count supply pins on nets of their kind, every supply net has block pins"}]

# SPARE CELLS
# Clusters of the planned mix at the planned pitch, inputs on the cluster's tie net and outputs free. Every point
# of the standard-cell area that lies clear of the macros must have a cluster within one pitch.
set planned_clusters $::env(SPARE_CLUSTERS)
set planned_mix $::env(SPARE_MIX)
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]
set kept_file [file rootname $design].dont_touch
if {![file exists $kept_file]} {
  puts stderr "check_placed: no file $kept_file"
  exit 1
}
set kept [dict create]
set file [open $kept_file]
foreach name [split [string trim [read $file]] "\n"] {
  dict set kept $name 1
}
close $file
set clusters [dict create]
set centres [dict create]
set other_cells 0
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [split $name _] prefix label
  if {$prefix ne "spare"} {
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr other_cells
    }
    continue
  }
  dict lappend clusters $label $inst
}
dict for {label members} $clusters {
  set kinds [dict create]
  set tie_net ""
  foreach inst $members {
    set kind [lindex [split [$inst getName] _] 2]
    dict incr kinds $kind
    if {$kind eq "tie"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  set mix [lsort -stride 2 -index 0 $kinds]
  if {$mix ne [lsort -stride 2 -index 0 $planned_mix]} {
    lappend problems "$label holds {$mix}"
    continue
  }
  set xs {}
  set ys {}
  foreach inst $members {
    set kind [lindex [split [$inst getName] _] 2]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$inst getPlacementStatus] eq "NONE"} {
      lappend problems "[$inst getName] is not placed"
    }
    if {[dict exists $kept [$inst getName]] != ($kind ne "flop")} {
      lappend problems "[$inst getName] has dont_touch [dict exists $kept [$inst getName]]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $tie_net} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
      if {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$spread > $pitch / 2} {
    lappend problems "$label spreads over [um $spread] um"
  }
  dict set centres $label [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Cover the standard-cell area in 5 um steps, clear of the macros by the clusters' keep-out of 5 um.
set step [ord::microns_to_dbu 5.0]
set uncovered 0
set farthest 0
if {[dict size $clusters]} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set clear 1
      foreach inst $macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $step && $x < [$box xMax] + $step && $y > [$box yMin] - $step && $y < [$box yMax] + $step} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set nearest {}
      dict for {label centre} $centres {
        lassign $centre cx cy
        lappend nearest [expr {max(abs($cx - $x), abs($cy - $y))}]
      }
      set distance [tcl::mathfunc::min {*}$nearest]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $pitch} {
        incr uncovered
      }
    }
  }
}
set count [tcl::mathop::+ 0 {*}[lmap {label members} $clusters { llength $members }]]
set share [expr {$other_cells ? 100.0 * $count / $other_cells : 0}]
if {[dict size $clusters] != $planned_clusters} {
  lappend problems "[dict size $clusters] clusters against $planned_clusters planned"
}
if {$uncovered} {
  lappend problems "$uncovered points of the cell area have no cluster within [um $pitch] um"
}
item [expr {[llength $problems] == 0}] placed.spares $count \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : \
    "$count spare cells in [dict size $clusters] clusters, [format %.2f $share]% of the other [expr {$other_cells}] cells; every point of the cell area within [format %.1f [um $farthest]] um of a cluster"}]
close $items
