source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/$design/route.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
file mkdir $report_dir
load_stage route_global
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# DETAILED ROUTE
set route_args [list \
  -output_drc $report_dir/route_detail.drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes needs another detailed route of the nets it touched
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < $antenna_rounds} {
  incr antenna_round
  puts "antenna round $antenna_round"
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_detail.antenna.rpt

# Timing waits for extraction in the final stage
save_stage route_detail
puts "route_detail: [expr {[clock seconds] - $start}] s"
