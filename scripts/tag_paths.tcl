# Paths of the two handshake tags into their synchronizers, each held to the bound that its order rests on: the
# request's tag must reach its first synchronizer flop within one clk period of its flop, the acknowledge's within
# 400 ps (the functional constraints, CLOCK DOMAIN CROSSINGS). A tag path that the timer bounds only by the hclk
# period between the clocks, or that it does not find, fails. Writes one item a path to REPORT.
foreach name {LIBS NETLIST SPEF SDC REPORT CORNER REQUEST_LIMIT ACK_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "tag_paths: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBS) [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $file]} {
    puts stderr "tag_paths: no file $file"
    exit 1
  }
}
suppress_msg 1212
foreach file $::env(LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
if {![link_design sme]} {
  puts stderr "tag_paths: $::env(NETLIST) does not link"
  exit 1
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
set corner $::env(CORNER)
foreach {label from to limit} [list \
    request {u_ahb.reg_tag$*} {u_regs.u_tag_sync.meta$*} $::env(REQUEST_LIMIT) \
    acknowledge {u_regs.reg_ack_tag$*} {u_ahb.u_ack_tag_sync.meta$*} $::env(ACK_LIMIT)] {
  set item "tag_paths.$label.$corner"
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {[llength $starts] != 1 || [llength $ends] != 1} {
    puts $report "FAIL\t$item\t\t[llength $starts] cells match $from and [llength $ends] match $to"
    continue
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max]
  if {[llength $paths] != 1} {
    puts $report "FAIL\t$item\t\tthe timer finds [llength $paths] paths from [get_full_name $starts]"
    continue
  }
  # The timer's own end report gives the bound's required delay and the path's delay, both counted from the start
  # flop's clock pin without the clock's latency.
  sta::redirect_string_begin
  report_checks -from $starts -to $ends -path_delay max -format end -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {max_delay/setup} $text]
      || ![regexp -line {^\S+/D \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $text -> required arrival slack]} {
    puts $report "FAIL\t$item\t\tno bounded path in the timer's report: [string map {\n " "} $text]"
    continue
  }
  set detail [format "route %.1f ps, required %.1f ps (bound at most %s ps less setup), slack %.1f ps" \
    $arrival $required $limit $slack]
  if {$required <= $limit && $slack >= 0} {
    puts $report "PASS\t$item\t[format %.1f $slack]\t$detail"
  } else {
    puts $report "FAIL\t$item\t[format %.1f $slack]\t$detail"
  }
}
close $report
