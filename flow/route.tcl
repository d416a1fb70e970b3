# vmem detailed routing

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_groute

set_routing_layers -signal $signal_layers
set report_dir $flow_dir/reports
file mkdir $report_dir

# Route in detail
# The iteration limit ends a route that does not converge, with the
# markers left in the report.
set route_args [list -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations]
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
}
detailed_route {*}$route_args

# Fill the remaining sites
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/antenna.txt

write_db $flow_dir/6_route.odb
puts "route: done"
