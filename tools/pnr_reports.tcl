report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/4_place_failing.tsv
