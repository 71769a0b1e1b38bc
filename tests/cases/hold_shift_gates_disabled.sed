# Shift constraints under which no clock passes a clock gate, so the registers behind the gates are untimed.
$a\
set_disable_timing [get_cells -filter "ref_name =~ ICG*"]
