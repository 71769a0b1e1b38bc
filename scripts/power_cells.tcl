set design $::env(DESIGN)
set sdc $::env(SDC)
set out $::env(OUT)
set hold_pattern $::env(HOLD_CELLS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach file [list $design $sdc] {
  if {$file eq "" || ![file exists $file]} {
    puts stderr "power_cells: no file '$file'"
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
read_def $design

# FUNCTIONAL MODE
# scan_en and test_mode are held at 0, as in the bench's run and in sign-off. The clocks only mark their networks
# here, so the port budgets are left on the ideal clocks.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 0
read_sdc $sdc

# PORT CONSTRAINTS
# The power sessions take the ports' drivers, loads and held values alone. With a clock defined, the timer would put
# the clock's own rate on every pin of its network, and so on the gated clocks, whatever the bench did.
write_sdc -no_timestamp $out/func.sdc
set written [open $out/func.sdc]
set ports [open $out/ports.sdc w]
set held {}
while {[gets $written line] >= 0} {
  if {[regexp {^(set_load|set_driving_cell|set_case_analysis) } $line -> command]} {
    puts $ports $line
    if {$command eq "set_case_analysis"} {
      lappend held $line
    }
  }
}
close $written
close $ports
if {![llength [lsearch -all -regexp $held {^set_case_analysis 0 .*\{scan_en\}}]]} {
  puts stderr "power_cells: $sdc does not hold scan_en at 0"
  exit 1
}

# GROUP AND UNIT OF EACH CELL
proc clock_output {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

proc register {lib_cell} {
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# A cell without a unit's name (u_NAME.*) takes the unit of the named cells that it drives, directly or through
# other unnamed cells, where they are all of one unit, and is shared otherwise. Synthesis names only the registers
# and the wrappers' cells, and a register of the top keeps the top's name.
proc driven_units {cell} {
  global named reached
  set key [get_full_name $cell]
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  set reached($key) {}
  set units {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set other [get_cells -of_objects $load]
      set name [string map {\\ {}} [get_full_name $other]]
      if {[dict exists $named $name]} {
        lappend units [dict get $named $name]
      } else {
        lappend units {*}[driven_units $other]
      }
    }
  }
  set reached($key) [lsort -unique $units]
  return $reached($key)
}

set block [ord::get_db_block]
set named [dict create]
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    dict set named $name $unit
  } elseif {[regexp {\$_[A-Z]+_} $name]} {
    dict set named $name sme
  }
}

set table [open $out/cells.tsv w]
puts $table "instance\tcell\tgroup\tunit"
set count [dict create]
set clock_cells {}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell in {"" NULL}} {
    if {[[[$block findInst $name] getMaster] isBlock]} {
      puts stderr "power_cells: macro $name has no Liberty view"
      exit 1
    }
    dict incr count physical
    continue
  }
  set ref [get_property $cell ref_name]
  if {[get_property $lib_cell is_memory]} {
    set group macro
  } elseif {[string match $hold_pattern $name]} {
    set group hold_buffers
  } elseif {[string match ICG* $ref] || [clock_output $cell]} {
    set group clock_network
  } elseif {[register $lib_cell]} {
    set group registers
  } else {
    set group logic
  }
  dict incr count $group
  if {$group eq "clock_network"} {
    lappend clock_cells $cell
  }
  if {[dict exists $named $name]} {
    set unit [dict get $named $name]
  } else {
    set units [driven_units $cell]
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  }
  puts $table "$name\t$ref\t$group\t$unit"
}
close $table
puts "power_cells: $count"

# CLOCK NETS
# The nets that the clocks reach, from their ports and from the outputs of the clock network's cells.
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_nets [get_full_name $source] 1
  }
}
foreach cell $clock_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL}} {
        dict set clock_nets [get_full_name $net] 1
      }
    }
  }
}
set table [open $out/clock_nets.txt w]
puts $table [join [dict keys $clock_nets] \n]
close $table
puts "power_cells: [dict size $clock_nets] clock nets"
foreach group {macro clock_network registers} {
  if {![dict exists $count $group]} {
    puts stderr "power_cells: no cell in the group $group"
    exit 1
  }
}
