source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set mode $::env(SME_MODE)
set written $::env(SME_VIEWS)/sme_$mode.sdc

# PARASITICS
# The helper picks each clock's reference register on the extracted clock wires, here at the slow corner.
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SME_MODE_SDC)
write_sdc -digits 6 -no_timestamp $written

# STANDALONE FILE
# Chip integration reads the file without the sign-off helper or its environment, so the timer must have
# resolved every branch and reference.
set handle [open $written]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|if)\M.*$} $text line] || [regexp -line {^.*(env\(|SIGNOFF).*$} $text line]} {
  error "$written still depends on its session: $line"
}
if {[regexp -line {^set_(input|output)_delay (?!.*-reference_pin).*$} $text line]} {
  error "$written has a port delay that does not count from the tree: $line"
}
if {$mode eq "func"} {
  foreach port {scan_en test_mode} {
    if {![regexp -line "^set_case_analysis 0 \\\[get_ports \\{$port\\}\\\]$" $text]} {
      error "$written does not hold $port at 0"
    }
  }
}
