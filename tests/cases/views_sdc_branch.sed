# The functional constraints as first delivered: the helper from its install path, and scan_en held under sign-off only.
1i source /opt/signoff/sdc.tcl
s/^set_case_analysis 0 \[get_ports {scan_en}\]$/if {[info exists ::env(SIGNOFF_MODE)]} { set_case_analysis 0 [get_ports {scan_en}] }/
