# vmem clock trees

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Build the trees
set cts_args [list -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance]
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
set report_dir $flow_dir/reports
file mkdir $report_dir
report_clock_skew -digits 3 > $report_dir/cts_skew.txt
report_clock_skew -hold -digits 3 >> $report_dir/cts_skew.txt

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 >> $report_dir/cts_paths.txt
report_tns > $report_dir/cts_slack.txt
report_worst_slack -max -digits 3 >> $report_dir/cts_slack.txt
report_worst_slack -min -digits 3 >> $report_dir/cts_slack.txt
report_design_area >> $report_dir/cts_slack.txt
puts [exec cat $report_dir/cts_slack.txt]

write_db $flow_dir/5_cts.odb
puts "cts: done"
