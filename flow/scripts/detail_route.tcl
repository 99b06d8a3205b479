# Detailed routing stage

source flow/scripts/common.tcl
read_corners
read_db $build_dir/5_1_grt.odb
file mkdir $build_dir/reports

set_routing_layers -signal $signal_layers -clock $signal_layers
set route_options [list -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -output_maze $build_dir/reports/5_2_maze.log -drc_report_iter_step 5 -verbose 1]
# A level's make target may bound the number of passes (ROUTE_END_ITER), so that a route that
# does not converge still ends with a database whose violations can be read.
if {[info exists ::env(ROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route {*}$route_options

# Antennas
# Each repair reroutes only the nets that got a diode.
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
check_placement -verbose
global_connect

report_design_area
save_stage 5_2_route.odb
