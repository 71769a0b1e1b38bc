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
close $items
