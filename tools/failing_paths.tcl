# The place and route tool's own account of the worst registers: where the time goes, in logic, wire or skew.
report_failing_paths -format tsv -slack_max 1000 -max_count 40 -file $::env(SME_FAILING)
