# REFERENCE LAYOUT
# Reads the outline, the rows, the macro places and the signal pins of an earlier routed DEF, so that a grade of
# the block fills the same slot. Only these sections are read; the DEF's own cells and wires are left alone.
# Returns a dict: die {x0 y0 x1 y1}, core {x0 y0 x1 y1} (the rows' bounding box), macros {name {x y orientation}} (the database's name) and
# pins {name {layer {x0 y0 x1 y1} x y orient}}, all in microns.
# DEF's orientations by the database's names.
set ::sme_def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}

proc sme_read_reference_def {path masters} {
  if {![file readable $path]} {
    utl::error FLW 910 "no reference DEF $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    utl::error FLW 911 "no units in $path"
  }
  set um [expr {1.0 / $dbu}]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    utl::error FLW 912 "no die area in $path"
  }
  set result [dict create die [lmap v [list $x0 $y0 $x1 $y1] { expr {$v * $um} }]]

  # Rows: ROW name site x y orient DO n BY 1 STEP sx 0
  set core {}
  foreach {- x y n step} [regexp -all -inline {\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    set box [list $x $y [expr {$x + $n * $step}] $y]
    if {$core eq ""} {
      set core $box
    } else {
      lassign $core a b c d
      set core [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x + $n * $step)}] [expr {max($d, $y)}]]
    }
  }
  if {$core eq ""} {
    utl::error FLW 913 "no rows in $path"
  }
  # The top of the core is the top of the last row.
  set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  lassign $core a b c d
  dict set result core [list [expr {$a * $um}] [expr {$b * $um}] [expr {$c * $um}] [expr {$d * $um + $row_height}]]

  # Macros: COMPONENTS lines whose master is one of the given ones.
  set macros [dict create]
  set pattern [format {\n\s+- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} [join $masters |]]
  foreach {- name master x y orient} [regexp -all -inline -- $pattern $text] {
    dict set macros $name [list [expr {$x * $um}] [expr {$y * $um}] [dict get $::sme_def_orient $orient]]
  }
  dict set result macros $macros

  # Signal pins: one rectangle on one layer, and the place of its origin.
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    utl::error FLW 914 "no pins in $path"
  }
  set pins [dict create]
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;}
  foreach {- name layer rx0 ry0 rx1 ry1 x y orient} [regexp -all -inline -- $pattern $pin_text] {
    if {$orient ne "N"} {
      utl::error FLW 915 "pin $name of $path is placed $orient, and only N is read"
    }
    dict set pins $name [list $layer [lmap v [list $rx0 $ry0 $rx1 $ry1] { expr {$v * $um} }] [expr {$x * $um}] \
      [expr {$y * $um}] $orient]
  }
  set signal_pins [regexp -all {USE SIGNAL} $pin_text]
  if {[dict size $pins] != $signal_pins} {
    utl::error FLW 916 "read [dict size $pins] of the $signal_pins signal pins of $path"
  }
  dict set result pins $pins
  return $result
}
