set design $::env(DESIGN)
set sdc $::env(SDC)
set mode $::env(MODE)
set out $::env(OUT)
set pattern [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : "hold*"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach file [list $design $sdc] {
  if {![file exists $file]} {
    puts stderr "hold_buffers: no file $file"
    exit 1
  }
}
if {$::env(SPEF) eq "" || ![file exists $::env(SPEF)]} {
  puts stderr "hold_buffers: no parasitics '$::env(SPEF)'"
  exit 1
}

# FAST CORNER
# The flow's libraries are named with their dates, because the kit also holds a later RVT SIMPLE file at FF.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The clock gates' falling arc for an open gate carries a condition that disables the default arc too, so a gate
# held open by scan_en or test_mode would pass no rising edge and leave its registers untimed in shift mode. Each
# sequential library is read from a copy without that condition, as sign-off reads it.
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
  }
  set name asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    puts stderr "hold_buffers: no open-gate arc to mend in $name"
    exit 1
  }
  set file [open $out/liberty/$name w]
  puts -nonewline $file $text
  close $file
  read_liberty $out/liberty/$name
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_def $design
}

# CONSTRAINTS AND PARASITICS
# The functional constraints are read as the layout flow reads them, with scan_en free, because that is what the
# hold repair worked to. Shift mode gets a session of its own.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)

# HOLD BUFFERS
set buffers [dict create]
foreach cell [get_cells $pattern] {
  dict set buffers [get_full_name $cell] $cell
}
puts "hold_buffers: [dict size $buffers] cells match $pattern in $mode mode"
if {[dict size $buffers] == 0} {
  puts stderr "hold_buffers: no cell matches $pattern"
  exit 1
}

# WORST PATH OF EVERY BUFFER
# The worst hold path of each endpoint covers nearly every buffer in one search. A buffer whose own worst path
# ends elsewhere, or that no endpoint's worst path passes, gets a search of its own. Each search drops the paths
# of the one before, so they are written out at once.
set report_options {-format json -digits 4}
sta::parse_report_path_options report_checks report_options full 0
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9]
set chosen [dict create]
foreach end $ends {
  set slack [$end slack]
  foreach pin [[$end path] pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $buffers $name] && (![dict exists $chosen $name] || $slack < [lindex [dict get $chosen $name] 0])} {
      dict set chosen $name [list $slack $end]
    }
  }
}
set index [dict create]
set unique {}
dict for {name entry} $chosen {
  set end [lindex $entry 1]
  if {![dict exists $index $end]} {
    dict set index $end [llength $unique]
    lappend unique $end
  }
  dict set chosen $name [list [lindex $entry 0] [dict get $index $end]]
}
# The timer prints no JSON for an empty list.
set count [llength $unique]
sta::redirect_file_begin $out/$mode.paths.json
if {$count} {
  sta::report_path_ends $unique
} else {
  puts "{\"checks\": \[\]}"
}
sta::redirect_file_end

set searched 0
set untimed {}
dict for {name cell} $buffers {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst [get_property $output slack_min]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    lappend untimed $name
    dict unset chosen $name
    continue
  }
  if {[dict exists $chosen $name] && abs([sta::time_sta_ui [lindex [dict get $chosen $name] 0]] - $worst) < 0.01} {
    continue
  }
  set end [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
  dict set chosen $name [list [$end slack] $count]
  sta::redirect_file_append_begin $out/$mode.paths.json
  sta::report_path_ends [list $end]
  sta::redirect_file_end
  incr count
  incr searched
}
puts "hold_buffers: [dict size $chosen] buffers timed, $searched by a search of their own, [llength $untimed] on no timed path"

set table [open $out/$mode.buffers.tsv w]
puts $table "buffer\tpath\tslack_ps"
dict for {name _} $buffers {
  if {[dict exists $chosen $name]} {
    lassign [dict get $chosen $name] slack path
    puts $table [format "%s\t%d\t%.3f" $name $path [sta::time_sta_ui $slack]]
  } else {
    puts $table "$name\t-\t-"
  }
}
close $table

# SCAN INPUTS TIMED
# Every scan input but the spare flops' must have a hold path in either mode. The spares have their clock tied.
set untimed_links {}
set scan_links 0
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  if {[string match spare_* [get_full_name $cell]]} {
    continue
  }
  incr scan_links
  set slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == SI"] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend untimed_links [get_full_name $cell]/SI
  }
}
puts "hold_buffers: [expr {$scan_links - [llength $untimed_links]}] of $scan_links scan inputs timed in $mode mode"
if {[llength $untimed_links]} {
  puts stderr "hold_buffers: [llength $untimed_links] scan inputs have no hold path in $mode mode, such as\
    [lrange $untimed_links 0 2]"
  exit 1
}
if {$mode ne "func"} {
  exit 0
}

# STRUCTURE
# Written once, from the functional session: each buffer with its driver and loads, every register clock pin with
# its arrival and the clock cells above it, and every scan link. A driver is a pair of kind (pin or port) and object.
proc driver {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins]} {
    return [list pin [lindex $pins 0]]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

proc describe {source} {
  if {$source eq ""} {
    return [list - -]
  }
  lassign $source kind object
  if {$kind eq "port"} {
    return [list port:[get_full_name $object] port]
  }
  return [list [get_full_name $object] [get_property [$object instance] ref_name]]
}

set block [ord::get_db_block]
set table [open $out/cells.tsv w]
puts $table "buffer\tcell\tarea_um2\tx_um\ty_um\tdriver\tdriver_cell\tloads"
dict for {name cell} $buffers {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lassign [$inst getLocation] x y
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads "[get_full_name $pin] [get_property [$pin instance] ref_name]"
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads "port:[get_full_name $port] port"
  }
  puts $table [format "%s\t%s\t%.4f\t%.3f\t%.3f\t%s\t%s\t%s" $name [$master getName] $area \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] {*}[describe [driver [get_nets -of_objects $input]]] [join $loads ,]]
}
close $table

# CLOCK PINS
# Arrivals are the early and late ones of the rising edge at this corner. The clock cells above a pin run from the
# driver of its net up to the cell next to the port.
proc ancestors {cell} {
  set found {}
  for {set depth 0} {$depth < 64 && $cell ne ""} {incr depth} {
    set name [get_full_name $cell]
    lappend found $name
    if {![dict exists $::clock_cells $name]} {
      dict set ::clock_cells $name [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        lassign [driver [get_nets -of_objects $input]] kind source
        if {$kind eq "pin"} {
          set next [$source instance]
        }
        break
      }
    }
    set cell $next
  }
  return $found
}
set table [open $out/clock_pins.tsv w]
puts $table "pin\tcell\tclock\tearly_ps\tlate_ps\tclock_cells"
set clock_cells [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  lassign [driver [get_nets -of_objects $pin]] kind source
  set above [expr {$kind eq "pin" ? [ancestors [$source instance]] : {}}]
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%s" [get_full_name $pin] [get_property [$pin instance] ref_name] \
    [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [join $above ,]]
}
close $table

# Early and late arrival at the output of every clock cell, from which the pessimism that CRPR removes above the
# point where two clock paths part is known.
set table [open $out/clock_cells.tsv w]
puts $table "cell\tearly_ps\tlate_ps"
dict for {name pin} $clock_cells {
  puts $table [format "%s\t%s\t%s" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $table

# SCAN LINKS
# A scan input is followed back through buffers and inverters to the flop or port that drives it.
set table [open $out/scan_links.tsv w]
puts $table "capture\tlaunch\tlaunch_cell\thold_buffers\tother_buffers\tslack_ps"
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  set source [driver [get_nets -of_objects $pin]]
  set held 0
  set other 0
  while {[lindex $source 0] eq "pin" && [regexp {^(BUF|HB|INV|CKINV)} [get_property [[lindex $source 1] instance] ref_name]]} {
    set stage [[lindex $source 1] instance]
    if {[dict exists $buffers [get_full_name $stage]]} {
      incr held
    } else {
      incr other
    }
    set source [driver [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == input"]]]
  }
  puts $table [format "%s\t%s\t%s\t%d\t%d\t%s" [get_full_name $pin] {*}[describe $source] $held $other \
    [get_property $pin slack_min]]
}
close $table

# OUTLINE
set core [$block getCoreArea]
set table [open $out/design.txt w]
puts $table [format "core_area_um2\t%.3f" [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]
puts $table "design\t$design"
puts $table "parasitics\t$::env(SPEF)"
close $table
