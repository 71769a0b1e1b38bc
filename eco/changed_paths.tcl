set design $::env(DESIGN)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach file [list $design $::env(SDC) $::env(SPEF)] {
  if {![file exists $file]} {
    puts stderr "changed_paths: no file $file"
    exit 1
  }
}
if {$corner ni {SS FF}} {
  puts stderr "changed_paths: corner $corner is neither SS nor FF"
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
read_def $design
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ENDS OF THE CHANGED CONES
# The registers whose next state the ECO changes, and the enable of the held fields' clock gate.
set ends {
  u_ahb.state[0] D
  u_ahb.state[1] D
  u_ahb.state[2] D
  u_ahb.reg_req D
  u_ahb.reg_tag D
  u_ahb.u_ack_sync.meta D
  u_ahb.u_ack_sync.q D
  u_ahb.u_ack_tag_sync.meta D
  u_ahb.u_ack_tag_sync.q D
  u_regs.reg_rdata[4] D
  u_ahb.u_held_gate.u_icg ENA
}
set table [open $::env(OUT) w]
puts $table "end\tcorner\tside\tslack_ps\tstartpoint"
foreach {register pin} $ends {
  set cells [get_cells -quiet "${register}\$*"]
  if {![llength $cells]} {
    set cells [get_cells -quiet $register]
  }
  if {[llength $cells] != 1} {
    puts stderr "changed_paths: [llength $cells] cells for $register"
    exit 1
  }
  set end_pin [get_pins [get_full_name $cells]/$pin]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to $end_pin -group_path_count 1 -sort_by_slack]
    # A synchronizer's first stage reads only the other clock, whose hold paths are false.
    if {![llength $paths]} {
      puts $table [join [list $register/$pin $corner $side none "no timed path"] "\t"]
      continue
    }
    set path [lindex $paths 0]
    set start [lindex [lreverse [[$path path] pins]] 0]
    puts $table [join [list $register/$pin $corner $side [format %.1f [expr {[$path slack] * 1e12}]] \
      [get_full_name $start]] "\t"]
  }
}
close $table
