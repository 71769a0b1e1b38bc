set design $::env(DESIGN)
set sdc $::env(SDC)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set out $::env(OUT)
set pattern [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : "hold*"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach file [list $design $sdc $::env(SPEF) $activity] {
  if {$file eq "" || ![file exists $file]} {
    puts stderr "hold_power: no file '$file'"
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
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_def $design
}

# FUNCTIONAL MODE AS SIGNED OFF
# scan_en is held at 0, as in the workload.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)

# ACTIVITY
# Sign-off's power check keeps the workload's activity as a Tcl table of transition density (per second) and duty
# by pin, named with a dot between instance and pin. Only its table lines are read here.
if {[string match *.tcl $activity]} {
  namespace eval ::so {}
  set handle [open $activity]
  while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $handle
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
  }
} elseif {[regexp {\.saif(\.gz)?$} $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

# Every pin of every buffer must carry the workload's activity, not a default one.
set defaulted {}
foreach pin [get_pins -of_objects [get_cells $pattern]] {
  if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
    lappend defaulted [get_full_name $pin]
  }
}
if {[llength $defaulted]} {
  puts stderr "hold_power: [llength $defaulted] buffer pins have no activity from $activity, such as [lindex $defaulted 0]"
  exit 1
}

# POWER OF EACH BUFFER AND OF THE BLOCK
set scene [sta::cmd_scene]
set table [open $out/power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach cell [get_cells $pattern] {
  puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $cell] [get_property $cell ref_name] \
    {*}[lrange [sta::instance_power $cell $scene] 0 3]]
  incr count
}
puts $table [format "design\t-\t%.6e\t%.6e\t%.6e\t%.6e" {*}[lrange [sta::design_power $scene] 0 3]]
close $table
puts "hold_power: $count buffers"
report_power
