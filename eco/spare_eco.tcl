source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set report [open $::env(SME_ECO_TABLE) w]
puts $report [join {kind gate spare cluster distance_um output inputs} "\t"]

# QUERIES
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# The flop of a register, by the name that synthesis gives it.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "${name}\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] flops for register $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: [$net getName] has no driving cell"
}

# The one logic cell of a kind whose inputs are exactly the nets given.
proc reader {nets {pattern *}} {
  set wanted [lsort [lmap net $nets { $net getName }]]
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [[$other getNet] getName]
      }
    }
    if {[lsort -unique $inputs] eq $wanted && [string match $pattern [[$inst getMaster] getName]]
        && [lsearch $found $inst] < 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] cells read exactly $wanted"
  }
  return [lindex $found 0]
}

# The net behind the input buffer of a port, past any hold buffer on it.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [output_net $inst]
  }
}

# Moves a pin to another net. A kept cell or net is released for the move and kept again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    touch $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SIGNALS OF THE FROZEN NETLIST
# Flop outputs are inverted (QN), so each register below is read in its complement.
set state0 [register {u_ahb.state[0]}]
set state1 [register {u_ahb.state[1]}]
set state2 [register {u_ahb.state[2]}]
set request [register u_ahb.reg_req]
set tag [register u_ahb.reg_tag]
set ack_q [register u_ahb.u_ack_sync.q]
set ready_q [register u_ahb.u_core_ready_sync.q]
set held_gate [inst_of u_ahb.u_held_gate.u_icg]
set answer_bit4 [register {u_regs.reg_rdata[4]}]

set request_n [pin_net $request QN]
set ack_n [pin_net $ack_q QN]
set ready_n [pin_net $ready_q QN]
set load_old [pin_net $held_gate ENA]
set tag_differs [output_net [reader [list [pin_net [register u_ahb.u_ack_tag_sync.q] QN] [pin_net $tag QN]] XOR2*]]
set no_match [output_net [reader [list $request_n $ack_n $tag_differs] OR3*]]
set take [output_net [reader [list [port_net ahb_hsel] [port_net {ahb_htrans[1]}] [port_net ahb_hready]] AND3*]]

set address_n [lmap bit {0 1 2 3} { pin_net [register "u_ahb.reg_addr\[$bit\]"] QN }]
set address_low [output_net [reader [lrange $address_n 0 1] NAND2*]]
set address_high [lmap bit {2 3} { output_net [reader [list [lindex $address_n $bit]] INV*] }]
set address_nonzero [output_net [reader [concat [list $address_low] $address_high] OR3*]]

# The tag's next state reads the old load through one cell, and that input moves to the new load.
set tag_logic [driver [pin_net $tag D]]
set tag_load_pin {}
foreach iterm [$tag_logic getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $load_old} {
    set tag_load_pin [$iterm getMTerm]
  }
}
if {$tag_load_pin eq ""} {
  error "ECO: the tag's next state does not read the load"
}

# SPARE GATES
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(r\d+c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    dict lappend spares $kind $inst
  }
}
set used {}
set touched [dict create]

proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched $net 1
  }
}

# Takes the nearest free spare of a kind to the cells that the gate joins, frees its inputs from the cluster's tie
# net and connects it. Returns the gate's output net.
proc place_gate {label kind pins output near} {
  set x 0
  set y 0
  foreach inst $near {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {[lsearch $::used $inst] >= 0} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of kind $kind for $label"
  }
  lappend ::used $best
  set inputs {}
  foreach {pin net} $pins {
    reconnect [$best findITerm $pin] $net
    lappend inputs "$pin=[$net getName]"
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block eco_${label}]
  }
  reconnect [$best findITerm Y] $output
  regexp {^spare_(r\d+c\d+)_} [$best getName] -> cluster
  puts $::report [join [list $kind $label [$best getName] $cluster [format %.1f [expr {$best_distance / [$::block getDbUnitsPerMicron]}]] \
    [$output getName] [join $inputs " "]] "\t"]
  return $output
}

# Moves a flop's data pin onto a new net, and returns the net that drove it.
proc cut_data {flop label} {
  set iterm [$flop findITerm D]
  set old [$iterm getNet]
  set new [odb::dbNet_create $::block eco_${label}]
  reconnect $iterm $new
  return [list $old $new]
}

global_route -start_incremental

# LOAD ONLY ONCE THE HANDSHAKE IS CLOSED
# closed = request and synchronized acknowledge both low; the new load also drives the tag's toggle.
set open_n [place_gate open nand [list A $request_n B $ack_n] "" [list $request $ack_q $held_gate]]
set load_old_n [place_gate load_old_n inv [list A $load_old] "" [list $held_gate $tag_logic]]
set load_new [place_gate load nor [list A $open_n B $load_old_n] "" [list $held_gate $tag_logic]]
reconnect [$held_gate findITerm ENA] $load_new
reconnect [$tag_logic findITerm [$tag_load_pin getName]] $load_new

# WAIT IN LOAD
# The state stays at LOAD (3'b011) while the load waits and no transfer is taken.
set stay [place_gate stay nor [list A $load_old_n B $take] "" [list $state0 $state1 $state2]]
lassign [cut_data $state0 state0_next] old new
place_gate state0_next mux [list A1 $stay A2 $open_n B1 $old B2 $old] $new [list $state0 [driver $old]]
lassign [cut_data $state1 state1_next] old new
place_gate state1_next mux [list A1 $stay A2 $open_n B1 $old B2 $old] $new [list $state1 [driver $old]]
lassign [cut_data $state2 state2_next] old new
set old_n [place_gate state2_old_n inv [list A $old] "" [list $state2 [driver $old]]]
place_gate state2_next aoi [list A1 $stay A2 $open_n B $old_n] $new [list $state2]

# REQUEST HELD ACROSS A FABRIC RESET
# It also stays up while the core is ready, it is up and its acknowledge has not matched.
set keep [place_gate request_keep nor [list A $ready_n B $request_n] "" [list $request $ready_q]]
lassign [cut_data $request request_next] old new
place_gate request_next mux [list A1 $keep A2 $no_match B1 $old B2 $old] $new [list $request [driver $old]]

# ID VERSION 1
# Bit 4 of the read data also rises when the address is 0.
lassign [cut_data $answer_bit4 answer4_next] old new
set old_n [place_gate answer4_old_n inv [list A $old] "" [list $answer_bit4 [driver $old]]]
place_gate answer4_next nand [list A $old_n B $address_nonzero] $new [list $answer_bit4]

# ACKNOWLEDGE SYNCHRONIZERS RUN THROUGH THE FABRIC RESET
# Each stage's data is a NOR of the inverted data and the inverted fabric reset. That second input is tied low.
set stages [list [register u_ahb.u_ack_sync.meta] [register u_ahb.u_ack_sync.q] \
  [register u_ahb.u_ack_tag_sync.meta] [register u_ahb.u_ack_tag_sync.q]]
set common {}
foreach flop $stages {
  set gate [driver [pin_net $flop D]]
  if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "ECO: [$flop getName] is not fed by a NOR2"
  }
  set nets [lsort [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet]]]
  set common [expr {$common eq "" ? $nets : [lmap net $common { expr {[lsearch $nets $net] >= 0 ? $net : [continue]} }]}]
}
if {[llength $common] != 1} {
  error "ECO: the synchronizer stages share [llength $common] inputs"
}
set reset_n [lindex $common 0]
foreach flop $stages {
  set gate [driver [pin_net $flop D]]
  lassign [centre $gate] gx gy
  set best ""
  foreach tie [$block getInsts] {
    if {[regexp {^spare_r\d+c\d+_tie$} [$tie getName]]} {
      lassign [centre $tie] tx ty
      set distance [expr {hypot($tx - $gx, $ty - $gy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
  }
  set tie_net [[$best findITerm L] getNet]
  foreach pin {A B} {
    set iterm [$gate findITerm $pin]
    if {[$iterm getNet] eq $reset_n} {
      reconnect $iterm $tie_net
      puts $report [join [list tie [$gate getName] [$best getName] "" [format %.1f [expr {$best_distance / [$::block getDbUnitsPerMicron]}]] \
        [$tie_net getName] "$pin=[$reset_n getName]"] "\t"]
    }
  }
  touch $tie_net
}
touch $reset_n
close $report

# WIRES OF CHANGED NETS
dict for {net _} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [llength $used] spare gates joined, [dict size $touched] nets routed again"
set routed [open $::env(SME_ECO_NETS) w]
dict for {net _} $touched {
  puts $routed [$net getName]
}
close $routed
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antenna_nets [check_antennas]
utl::report "ECO: $antenna_nets nets break the antenna rules"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
