# Late paths by register, with the time that goes to logic, wire and skew.
report_failing_paths -format tsv -slack_max 0 -file $::reports/3_place_failing.tsv
