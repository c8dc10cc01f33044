# Router's account of the registers within 100 ps of failing

report_failing_paths -slack_max 100 -max_count 100 -format tsv -file $results/reports/near_critical.tsv
