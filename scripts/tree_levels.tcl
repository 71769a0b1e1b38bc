# CLOCK TREE BY LEVEL
# Reads a layout (DEF), its functional constraints and, where given, its extracted wires at one corner, and writes
# the clk tree level by level, the feeds of the SRAM clock buffers, and the arrivals of the reference register and
# of the port groups' capture registers:
#   levels_CORNER.tsv   level, buffers by cell, clock gates, register pins, macro pins and the mean arrivals there
#   sinks_CORNER.tsv    register clock pins by depth (buffers and gates between the clk port and the pin)
#   feeds_CORNER.tsv    each SRAM clock buffer: the tree net it taps, that net's level, loads and capacitance
#   ports_CORNER.tsv    the reference register and each port group's capture registers, arrivals and offsets
# A level counts the cells between the port and a pin: a register whose clock net is driven by the seventh buffer
# from the port sits at depth 7. Arrivals are rising, early and late, in ps; midway is their mean.
# Environment: DESIGN (DEF), SDC, SPEF (empty: wires estimated from the placement), CORNER (SS or FF), OUT, and
# FLOW_HOME.
set design $::env(DESIGN)
set corner $::env(CORNER)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat [list $design $::env(SDC)] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts stderr "tree_levels: no file $file"
    exit 1
  }
}
if {$corner ni {SS FF}} {
  puts stderr "tree_levels: corner $corner is neither SS nor FF"
  exit 1
}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
read_def $design
# WIRES, THEN CONSTRAINTS
# The constraints may pick the reference register at the mean arrival, so the wires come first.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# NO_DRIVERS=1 reads the constraints without their input drivers, as the hand-off's timing model and clock files
# are written, so that the clk port is ideal.
set sdc $::env(SDC)
if {[info exists ::env(NO_DRIVERS)] && $::env(NO_DRIVERS) eq "1"} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set sdc $out/no_drivers_$corner.sdc
  set handle [open $sdc w]
  puts $handle [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell }] \n]
  close $handle
}
set ::clock_tree_built 1
read_sdc $sdc
# The timing graph is built before any arrival is read.
report_worst_slack -max
set block [ord::get_db_block]

proc late {name} {
  set pin [get_pins $name]
  expr {[get_property $pin arrival_max_rise]}
}
proc early {name} {
  set pin [get_pins $name]
  expr {[get_property $pin arrival_min_rise]}
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Names without the escapes that the layout and the constraints write differently.
proc plain {name} {
  string map {\\ {}} $name
}
proc mean {values} {
  if {![llength $values]} {
    return "-"
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# WALK FROM THE PORT
# Every load of a clock net is a buffer or inverter (one level down), a clock gate (one level down, its gated net
# below), a register clock pin or a macro clock pin. Anything else stops the check.
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  puts stderr "tree_levels: no clk port"
  exit 1
}
set nets [list [list [$port getNet] 0]]
array set buffers {}
array set gates {}
array set sinks {}
array set macros {}
array set net_level {}
set register_depth [dict create]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net level
    set net_level([$net getName]) $level
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend macros($level) [iterm_name $iterm]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend buffers([expr {$level + 1}]) [list [$inst getName] $master]
        lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend gates([expr {$level + 1}]) [list [$inst getName] $master]
        lappend next [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks($level) [iterm_name $iterm]
        dict set register_depth [plain [iterm_name $iterm]] $level
        set odb_name([plain [iterm_name $iterm]]) [iterm_name $iterm]
      } else {
        puts stderr "tree_levels: clock net [$net getName] reaches [iterm_name $iterm], neither tree nor sink"
        exit 1
      }
    }
  }
  set nets $next
}
if {![array size sinks]} {
  puts stderr "tree_levels: no register on the clk tree"
  exit 1
}

# LEVELS
set levels [lsort -integer -unique [concat [array names buffers] [array names gates] [array names sinks] \
  [array names macros]]]
set table [open $out/levels_$corner.tsv w]
puts $table "level\tbuffers\tbuffer_cells\tgates\tregister_pins\tmacro_pins\tbuffer_input_late_ps\tregister_late_ps\tregister_early_ps"
foreach level $levels {
  set cells [dict create]
  set inputs {}
  foreach item [expr {[info exists buffers($level)] ? $buffers($level) : {}}] {
    lassign $item name master
    dict incr cells [regsub {_ASAP7_75t_} $master _]
    lappend inputs [late $name/A]
  }
  set cell_text [join [lmap {cell count} [lsort -stride 2 -index 0 $cells] { string cat $cell ":" $count }] " "]
  set late_values {}
  set early_values {}
  foreach pin [expr {[info exists sinks($level)] ? $sinks($level) : {}}] {
    lappend late_values [late $pin]
    lappend early_values [early $pin]
  }
  puts $table [format "%d\t%d\t%s\t%d\t%d\t%d\t%s\t%s\t%s" $level \
    [expr {[info exists buffers($level)] ? [llength $buffers($level)] : 0}] [expr {$cell_text eq "" ? "-" : $cell_text}] \
    [expr {[info exists gates($level)] ? [llength $gates($level)] : 0}] \
    [expr {[info exists sinks($level)] ? [llength $sinks($level)] : 0}] \
    [expr {[info exists macros($level)] ? [llength $macros($level)] : 0}] \
    [mean $inputs] [mean $late_values] [mean $early_values]]
}
close $table

# SINKS BY DEPTH, WITH THE TOP BRANCH
# The branch is the buffer driven by the root buffer's net that leads to the sink, so that a deeper branch shows.
set table [open $out/sinks_$corner.tsv w]
puts $table "pin\tdepth\tlate_ps\tearly_ps\tpath"
dict for {key depth} $register_depth {
  set pin $odb_name($key)
  set inst [[$block findITerm $pin] getInst]
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%s" $pin $depth [late $pin] [early $pin] [join $path " "]]
}
close $table

# SRAM FEEDS
# Each SRAM clock buffer: the net it taps, that net's level, its driver and loads, the pin capacitance on it, and
# the arrival at the buffer's input and output.
set table [open $out/feeds_$corner.tsv w]
puts $table "buffer\tlevel\tnet\tdriver\tloads\tbuffer_loads\tpin_cap_ff\tinput_late_ps\toutput_late_ps\tgates"
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver "-"
  set loads 0
  set buffer_loads 0
  set cap 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [iterm_name $iterm]
      continue
    }
    incr loads
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffer_loads
    }
    set pin [get_pins [iterm_name $iterm]]
    set lib_pin [sta::get_lib_pins [get_property [get_cells [[$iterm getInst] getName]] ref_name]/[[$iterm getMTerm] getName]]
    set cap [expr {$cap + [get_property [lindex $lib_pin 0] capacitance]}]
  }
  set level [expr {[info exists net_level([$net getName])] ? $net_level([$net getName]) : "-"}]
  set gate_names {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gate_names [[$iterm getInst] getName]
    }
  }
  puts $table [format "%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s" [$inst getName] $level [$net getName] $driver \
    $loads $buffer_loads $cap [late [$inst getName]/A] [late [$inst getName]/Y] [join $gate_names " "]]
}
close $table

# REFERENCE AND PORT REGISTERS
# The reference register is the one that the written constraints' port delays on clk count from. Each input group's
# capture registers are the registers reached from its ports through logic alone; their offset is their clock arrival less
# the reference's, early against early and late against late.
set reference ""
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{clk\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    set reference $pin
  }
}
close $handle
if {$reference eq "" && [info exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference [string range $key 4 end]
  }
}
if {$reference eq ""} {
  puts stderr "tree_levels: the constraints name no reference register for clk"
  exit 1
}
if {![info exists odb_name([plain $reference])]} {
  puts stderr "tree_levels: the reference register $reference is no sink of the clk tree"
  exit 1
}
set reference_depth [dict get $register_depth [plain $reference]]
set reference $odb_name([plain $reference])
set reference_late [late $reference]
set reference_early [early $reference]
set table [open $out/ports_$corner.tsv w]
puts $table "group\tregisters\tlate_mean_ps\tlate_max_ps\tearly_mean_ps\tearly_min_ps\toffset_late_mean_ps\toffset_late_max_ps\toffset_early_mean_ps\toffset_early_min_ps\tdepths"
puts $table [format "reference\t1\t%.1f\t%.1f\t%.1f\t%.1f\t0.0\t0.0\t0.0\t0.0\t%s" $reference_late $reference_late \
  $reference_early $reference_early $reference_depth]
set all_late {}
set all_early {}
dict for {key depth} $register_depth {
  lappend all_late [late $odb_name($key)]
  lappend all_early [early $odb_name($key)]
}
puts $table [format "all_registers\t%d\t%s\t%.1f\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t-" [llength $all_late] [mean $all_late] \
  [tcl::mathfunc::max {*}$all_late] [mean $all_early] [tcl::mathfunc::min {*}$all_early] \
  [expr {[mean $all_late] - $reference_late}] [expr {[tcl::mathfunc::max {*}$all_late] - $reference_late}] \
  [expr {[mean $all_early] - $reference_early}] [expr {[tcl::mathfunc::min {*}$all_early] - $reference_early}]]
foreach {group pattern} {rf_rd_data {rf_rd_data[*]} rf_rd_gnt rf_rd_gnt rf_wr_ready rf_wr_ready disp {disp_valid disp_instr[*]}} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    puts stderr "tree_levels: no port $pattern"
    exit 1
  }
  set clocks [dict create]
  set nets [lmap port $ports { [$block findBTerm [get_full_name $port]] getNet }]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set clocks [plain "[$inst getName]/CLK"] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {![dict size $clocks]} {
    puts stderr "tree_levels: no register captures $group"
    exit 1
  }
  set lates {}
  set earlies {}
  set depths [dict create]
  foreach key [dict keys $clocks] {
    if {![info exists odb_name($key)]} {
      puts stderr "tree_levels: $key captures $group but is no sink of the clk tree"
      exit 1
    }
    lappend lates [late $odb_name($key)]
    lappend earlies [early $odb_name($key)]
    dict incr depths [dict get $register_depth $key]
  }
  set max_late [tcl::mathfunc::max {*}$lates]
  set min_early [tcl::mathfunc::min {*}$earlies]
  puts $table [format "%s\t%d\t%s\t%.1f\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $group [dict size $clocks] [mean $lates] $max_late \
    [mean $earlies] $min_early [expr {[mean $lates] - $reference_late}] [expr {$max_late - $reference_late}] \
    [expr {[mean $earlies] - $reference_early}] [expr {$min_early - $reference_early}] \
    [join [lmap {depth count} $depths { string cat $depth ":" $count }] " "]]
}
close $table
puts "tree_levels: $corner, [llength $levels] levels, reference $reference"
foreach name {levels feeds ports} {
  puts [exec cat $out/${name}_$corner.tsv]
}
