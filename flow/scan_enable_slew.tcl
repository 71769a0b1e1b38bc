# SLEW OF THE TEST CONTROLS
# Both modes hold scan_en and test_mode by case analysis, so the timer sees no transition on their trees, and
# neither repair nor the flow's own count looks at their slew. Sign-off does, and found an INVx1 of the scan_en tree
# driving 12 loads over 87 um at 444 ps, against 320 ps. The case analysis is therefore lifted for one
# repair_design, which then buffers those trees like any other net, and set again as the constraints give it.
proc sme_repair_test_controls {stage {repair repair_design}} {
  set controls [get_ports {scan_en test_mode}]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $controls
  }
  set_mode func
  set before [sta::max_slew_violation_count]
  $repair
  set after [sta::max_slew_violation_count]
  set_case_analysis 0 $controls
  set_mode shift
  set_case_analysis 1 $controls
  set_mode func
  utl::report "SLEW: $stage: $before slew misses with the test controls free, $after after repair"
}
