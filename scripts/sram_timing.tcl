set design $::env(DESIGN)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat [list $design $::env(SDC)] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts stderr "sram_timing: no file $file"
    exit 1
  }
}
if {$corner ni {SS FF}} {
  puts stderr "sram_timing: corner $corner is neither SS nor FF"
  exit 1
}

# LIBRARIES OF THE CORNER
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
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_def $design
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# WIRES
# A stage before routing has no extracted wires, so they are estimated from the placement, with clock wires on M5
# as the tree was built.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# MACRO PINS BY GROUP
set groups {
  address {addr_in raddr_in waddr_in}
  write_data {wd_in wdata_in wmask_in}
  control {we_in ce_in wen_in ren_in}
  read_data {rd_out rdata_out}
}
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 6} {
  puts stderr "sram_timing: [llength $macros] macros, not 6"
  exit 1
}
set table [open $::env(OUT)/paths_$corner.tsv w]
puts $table "macros\tgroup\tside\tslack_ps\tendpoint\tstartpoint"
set side [expr {$corner eq "SS" ? "max" : "min"}]
foreach {kind master} {accumulator fakeregfile_128x64 staging fakeram7_64x256} {
  dict for {group names} $groups {
    set pins {}
    foreach macro [get_cells -filter "ref_name == $master"] {
      foreach name $names {
        lappend pins {*}[get_pins -quiet [get_full_name $macro]/${name}*]
      }
    }
    if {![llength $pins]} {
      continue
    }
    if {$group eq "read_data"} {
      set ends [find_timing_paths -path_delay $side -from $pins -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack]
    }
    if {![llength $ends]} {
      puts stderr "sram_timing: no $side path for $kind $group"
      exit 1
    }
    set end [lindex $ends 0]
    set pins [lreverse [[$end path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
      if {![sta::is_clock $pin]} {
        break
      }
      set start $pin
    }
    puts $table [format "%s\t%s\t%s\t%.1f\t%s\t%s" $kind $group $side [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end pin]] [get_full_name $start]]
  }
}

# MACRO CLOCK GATES
# Where the macro clock pins have gates of their own, the worst path into the enables of each kind of gate.
set gates [dict create]
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  foreach {kind pattern} {read *.u_regfile.u_read_gate.u_icg write *.u_regfile.u_write_gate.u_icg
    chip *.u_sram.u_chip_gate.u_icg} {
    if {[string match $pattern [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "ENA"} {
          dict lappend gates $kind $pin
        }
      }
    }
  }
}
set count 0
dict for {kind pins} $gates {
  incr count [llength $pins]
}
if {$count != 0 && $count != 10} {
  puts stderr "sram_timing: $count macro clock gates, not 10"
  exit 1
}
dict for {kind pins} $gates {
  set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts stderr "sram_timing: no $side path into the $kind gates' enables"
    exit 1
  }
  set end [lindex $ends 0]
  set start [lindex [lreverse [[$end path] pins]] 0]
  foreach pin [lreverse [[$end path] pins]] {
    if {![sta::is_clock $pin]} {
      break
    }
    set start $pin
  }
  puts $table [format "%s_gates\tenable\t%s\t%.1f\t%s\t%s" $kind $side [sta::time_sta_ui [$end slack]] \
    [get_full_name [$end pin]] [get_full_name $start]]
}
close $table

# CLOCK LEAD
# Each macro's clock pin against the mean rising arrival at the clk registers, each midway between early and late.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set sum [expr {$sum + [arrival $pin]}]
  incr count
}
set mean [expr {$sum / $count}]
set table [open $::env(OUT)/lead_$corner.tsv w]
puts $table "clock_pin\tarrival_ps\tlead_ps"
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set at [arrival $pin]
    puts $table [format "%s\t%.1f\t%.1f" [get_full_name $pin] $at [expr {$mean - $at}]]
  }
}
puts $table [format "registers\t%.1f\t-" $mean]
close $table

# LEAD OVER THE LAUNCHING REGISTERS
# Each macro clock pin against the registers that launch into the inputs it clocks: the register file's read pins
# (raddr_in, ren_in) on rclk, its write pins on wclk, and every input of a staging bank on clk. The registers are
# found back from those inputs through logic and buffers. Arrivals are midway between early and late; the lead is
# the registers' arrival less the pin's, as their mean and as the least over them.
set block [ord::get_db_block]
proc launching_registers {iterms} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found "[$inst getName]/CLK" 1
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}
set table [open $::env(OUT)/launch_lead_$corner.tsv w]
puts $table "clock_pin\tarrival_ps\tregisters\tregisters_mean_ps\tlead_mean_ps\tlead_least_ps"
foreach macro $macros {
  set inst [sta::sta_to_db_inst $macro]
  foreach clock_iterm [$inst getITerms] {
    set clock_name [[$clock_iterm getMTerm] getName]
    if {$clock_name ni {clk rclk wclk}} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $name in {clk rclk wclk}} {
        continue
      }
      set side [expr {$clock_name eq "rclk" ? "r" : ($clock_name eq "wclk" ? "w" : "")}]
      if {$side eq "" || [string index $name 0] eq $side} {
        lappend inputs $iterm
      }
    }
    set registers [launching_registers $inputs]
    if {![llength $registers]} {
      puts stderr "sram_timing: no register launches into [$inst getName] on $clock_name"
      exit 1
    }
    set pin [lindex [lmap pin [get_pins -of_objects $macro] {
      expr {[get_property $pin lib_pin_name] eq $clock_name ? $pin : [continue]}
    }] 0]
    set at [arrival $pin]
    set arrivals [lmap name $registers { arrival [get_pins $name] }]
    set registers_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $table [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f" [get_full_name $pin] $at [llength $registers] $registers_mean \
      [expr {$registers_mean - $at}] [expr {[tcl::mathfunc::min {*}$arrivals] - $at}]]
  }
}
close $table
