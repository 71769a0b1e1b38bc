read_db $::env(SME_ODB)
write_def $::env(SME_DEF)

# KEPT INSTANCES
# DEF carries no dont_touch, so the kept instances are listed beside it for the checks that read the DEF.
set kept [open [file rootname $::env(SME_DEF)].dont_touch w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept [$inst getName]
  }
}
close $kept
