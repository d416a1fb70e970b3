# Placed timing summary

source flow/setup.tcl
load_stage 4_place
estimate_parasitics -placement

# List the ends near or past their limit, with where their time goes
set margin 0.5
report_failing_paths -format tsv -slack_max $margin -max_count 60 -file $flow_dir/reports/place_ends.tsv
puts "report: ends within $margin ns of their limit in $flow_dir/reports/place_ends.tsv"
