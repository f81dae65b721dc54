# -----------------------------------------------------------------------------
# 7_droute.tcl : detailed routing and its checks
# -----------------------------------------------------------------------------
set level      $::env(LEVEL)
set out_dir    $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(ROUTE_THREADS)

proc fail {message} {
  puts "DRT-ERROR $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Timing at global route
# -----------------------------------------------------------------------------
# Detailed routing takes most of the flow's time, so it starts only when
# global routing left setup within a few ps of closure and hold met.
set figures {}
set timing [open $report_dir/6_groute_timing.txt]
foreach line [split [read $timing] "\n"] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set figures {*}$line
  }
}
close $timing
foreach key {wns hold_slow hold_fast} {
  if {![dict exists $figures $key]} {
    fail "no $key in $report_dir/6_groute_timing.txt"
  }
}
if {[dict get $figures wns] < $::env(DROUTE_MAX_WNS_PS)} {
  fail "setup slack at global route is [dict get $figures wns] ps, below $::env(DROUTE_MAX_WNS_PS) ps"
}
if {[dict get $figures hold_slow] < $::env(DROUTE_MIN_HOLD_PS) || [dict get $figures hold_fast] < $::env(DROUTE_MIN_HOLD_PS)} {
  fail "hold slack at global route is [dict get $figures hold_slow] ps at SS and [dict get $figures hold_fast] ps at FF"
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
read_db $out_dir/6_groute.odb
if {![grt::have_routes]} {
  fail "the database holds no global routes"
}

# A level whose last violations do not converge stops after its given number
# of passes instead of the router's 64, and the stage then fails on them.
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-$::env(ROUTE_TOP_LAYER)
set route_args [list \
  -output_drc           $report_dir/7_droute_drc.rpt \
  -output_maze          $report_dir/7_droute_maze.log \
  -drc_report_iter_step 5 \
  -verbose              1]
if {$::env(DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set violations [detailed_route_num_drvs]
puts "DRT violations $violations"

set antennas [check_antennas -report_file $report_dir/7_droute_antennas.rpt]
puts "DRT antenna violations $antennas"

if {![design_is_routed]} {
  fail "some nets are not routed"
}
report_wire_length -summary
report_design_area

write_db $out_dir/7_droute.odb

if {$violations > 0} {
  fail "$violations routing violations remain, see $report_dir/7_droute_drc.rpt"
}
