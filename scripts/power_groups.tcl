set design $::env(DESIGN)
set ports_sdc $::env(PORTS_SDC)
set cells $::env(CELLS)
set parasitics $::env(PARASITICS)
set activity $::env(ACTIVITY)
set out $::env(OUT)
set limit_percent $::env(UNANNOTATED_PERCENT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set files [list $design $ports_sdc $cells $activity]
if {$parasitics ne "placement"} {
  lappend files $parasitics
}
foreach file $files {
  if {$file eq "" || ![file exists $file]} {
    puts stderr "power_groups: no file '$file'"
    exit 1
  }
}

# TYPICAL CORNER
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

# The timer leaves the read data of a macro without activity while their arc is a clock edge, whatever is set on
# them, so the session reads copies of the macro views in which that arc is combinational. No timing is used here.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  set handle [open $lib_dir/$macro.lib]
  set text [read $handle]
  close $handle
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text] != 1} {
    puts stderr "power_groups: $lib_dir/$macro.lib has not exactly one read arc on a clock edge"
    exit 1
  }
  set handle [open $out/$macro.lib w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $out/$macro.lib
}
read_def $design

# PORTS AND PARASITICS
# A routed stage reads the parasitics of the flow's last extraction. A placed stage has no wires yet, so its
# parasitics are estimated from the placement with the platform's layer RC, as the flow does before routing.
read_sdc $ports_sdc
if {$parasitics ne "placement"} {
  read_spef $parasitics
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement

  # IDEAL CLOCKS
  # Before the tree a clock port drives hundreds of sinks on one net, and the timer would cut the activity of every
  # pin whose slew is longer than its toggle interval. Each sink of a clock net is given the tree's aim for the sink
  # slew instead, so the clock network itself is left out, as the flow's own timing does before the tree.
  set clock_slew [expr {$::env(PLACED_CLOCK_SLEW_PS) * 1e-12}]
  set handle [open $::env(CLOCK_NETS)]
  set clock_nets [split [string trim [read $handle]] \n]
  close $handle
  set sinks 0
  foreach name $clock_nets {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      foreach vertex [$pin vertices] {
        sta::set_annotated_slew $vertex [sta::cmd_scene] all rise_fall $clock_slew
      }
      incr sinks
    }
  }
  puts "power_groups: $sinks sinks of [llength $clock_nets] clock nets at $::env(PLACED_CLOCK_SLEW_PS) ps"
  if {!$sinks} {
    puts stderr "power_groups: no clock sink in the placed design"
    exit 1
  }
}

# ACTIVITY OF EACH NET
# Every pin takes its own net's toggle density and duty from the bench's run.
set handle [open $activity]
gets $handle header
if {$header ne "net\ttoggles\trises\tdensity_per_s\tduty"} {
  puts stderr "power_groups: $activity starts with '$header', not an activity table"
  exit 1
}
set nets [dict create]
set edges [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  lassign $fields name toggles rises density duty
  if {[llength $fields] != 5 || ![string is integer -strict $toggles] || ![string is integer -strict $rises]
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    puts stderr "power_groups: line not understood in $activity: $line"
    exit 1
  }
  dict set nets $name [list $density $duty]
  dict set edges $name [list $toggles $rises]
}
close $handle
if {![dict size $nets]} {
  puts stderr "power_groups: $activity holds no net"
  exit 1
}

set pins 0
set unannotated {}
set used [dict create]
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    incr pins
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $nets $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $nets $name]
      dict set used $name 1
    } else {
      lappend unannotated [get_full_name $pin]
    }
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $nets $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $nets $name]
    dict set used $name 1
  }
}

# A table of another netlist names nets that this one lacks, or leaves its pins without activity.
set foreign {}
dict for {name value} $nets {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {![dict exists $used $name] && [get_nets -quiet $pattern] eq "" && [get_ports -quiet $pattern] eq ""} {
    lappend foreign $name
  }
}
set share [expr {100.0 * [llength $unannotated] / max($pins, 1)}]
set foreign_share [expr {100.0 * [llength $foreign] / max([dict size $nets], 1)}]
puts [format "power_groups: %d of %d pins annotated (%.3f%% without activity), %d of %d nets of the table unknown\
  (%.3f%%)" [expr {$pins - [llength $unannotated]}] $pins $share [llength $foreign] [dict size $nets] $foreign_share]
if {$pins == 0 || $share > $limit_percent || $foreign_share > $limit_percent} {
  puts stderr [format "power_groups: the activity does not fit the netlist: %.3f%% of the pins lack activity (%s) and\
    %.3f%% of its nets are unknown (%s), against at most %s%%" $share [lrange $unannotated 0 2] $foreign_share \
    [lrange $foreign 0 2] $limit_percent]
  exit 1
}

# The timer must compute with the bench's activity on every connected pin, or with a held value. An open output
# has no net to take it from, so the timer derives its activity from the cell's inputs.
set origins [dict create]
set open_pins [dict create]
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
      dict incr origins [lindex [get_property $pin activity] 2]
    } else {
      dict incr open_pins "[get_property $pin direction] [lindex [get_property $pin activity] 2]"
    }
  }
}
puts "power_groups: pins by the origin of their activity: $origins"
puts "power_groups: open pins by direction and origin: [expr {[dict size $open_pins] ? $open_pins : "none"}]"
if {[llength [lsearch -all -glob [dict keys $open_pins] input*]]} {
  puts stderr "power_groups: cell inputs without a net: $open_pins"
  exit 1
}
if {[dict keys $origins] ni {user {user constant} {constant user}}} {
  puts stderr "power_groups: pins take activity that the bench did not give: $origins"
  exit 1
}

# DESIGN POWER
set report_file $out/report_power.txt
sta::redirect_file_begin $report_file
report_power -digits 6
sta::redirect_file_end

# POWER OF EACH INSTANCE
set groups [dict create]
set handle [open $cells]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name ref group unit
  dict set groups $name [list $ref $group $unit]
}
close $handle

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macros {}
set running [dict create]
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] in {"" NULL}} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![dict exists $groups $name]} {
    puts stderr "power_groups: $name is not in $cells"
    exit 1
  }
  lassign [dict get $groups $name] ref group unit
  set power [lrange [sta::instance_power $cell $scene] 0 3]
  if {$group eq "macro"} {
    lappend macros $cell
    dict set running $cell [lindex $power 0]
  }
  puts $table [format "%s\t%s\t%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" $name $ref $group $unit {*}$power]
  dict unset groups $name
}
close $table
if {[dict size $groups]} {
  puts stderr "power_groups: [dict size $groups] cells of $cells are not in $design, such as [lindex [dict keys $groups] 0]"
  exit 1
}

# MACRO CLOCK EDGES
# The internal power of a macro's clock pin is what the macro loses when that pin alone stops toggling. The same pin
# of every macro is stopped at once, because each change of activity makes the timer compute the whole design again.
set clock_pins [dict create]
foreach cell $macros {
  set names {}
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
    if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
      lappend names [get_property $lib_pin name]
    }
  }
  if {![llength $names]} {
    puts stderr "power_groups: macro [get_full_name $cell] has no clock pin"
    exit 1
  }
  dict set clock_pins $cell $names
}

set table [open $out/macro_clocks.tsv w]
puts $table "pin\tcell\tnet\ttoggles\trises\tdensity_per_s\tduty\tinternal_w"
set rounds [tcl::mathfunc::max {*}[lmap names [dict values $clock_pins] {llength $names}]]
for {set round 0} {$round < $rounds} {incr round} {
  set stopped {}
  foreach cell $macros {
    set name [lindex [dict get $clock_pins $cell] $round]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ne "user" || ![dict exists $nets $net]} {
      puts stderr "power_groups: [get_full_name $pin] takes its activity from '$origin', not from the bench"
      exit 1
    }
    lappend stopped [list $cell $pin $net {*}[dict get $nets $net]]
  }
  foreach entry $stopped {
    lassign $entry cell pin net density duty
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  foreach entry $stopped {
    lassign $entry cell pin net density duty
    set internal [expr {[dict get $running $cell] - [lindex [sta::instance_power $cell $scene] 0]}]
    puts $table [format "%s\t%s\t%s\t%d\t%d\t%.6e\t%.6f\t%.9e" [string map {\\ {}} [get_full_name $pin]] \
      [get_property $cell ref_name] $net {*}[dict get $edges $net] $density $duty $internal]
  }
  foreach entry $stopped {
    lassign $entry cell pin net density duty
    sta::set_power_pin_activity $pin $density $duty
  }
}
close $table

set table [open $out/design.tsv w]
puts $table "item\tvalue"
puts $table "pins\t$pins"
puts $table "pins_without_activity\t[llength $unannotated]"
puts $table "table_nets\t[dict size $nets]"
puts $table "table_nets_unknown\t[llength $foreign]"
close $table
