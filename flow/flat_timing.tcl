# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the tile across both levels
# -----------------------------------------------------------------------------
set top       $::env(FLAT_TOP)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set started   [clock seconds]
file mkdir $out_dir

proc fail {message} {
  puts "FLAT-ERROR $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc step {name} {
  global started
  puts "FLAT step $name [expr {[clock seconds] - $started}] s"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Parasitics come as instance=file pairs. The level itself is named by its
# top module, every hardened copy by its instance path.
set parasitics {}
foreach pair $::env(FLAT_PARASITICS) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> instance file]} {
    fail "parasitics entry '$pair' is not instance=file"
  }
  dict set parasitics $instance $file
}
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]

foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $extra_sdc [dict values $parasitics]] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
puts "FLAT session $top $mode $corner"

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The hardened levels are read as modules, so their instances become
# hierarchy and the design links flat.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

set slices [expr {[info exists ::env(FLAT_SLICES)] ? $::env(FLAT_SLICES) : ""}]
set drain  [expr {[info exists ::env(FLAT_DRAIN)] ? $::env(FLAT_DRAIN) : ""}]
set levels [concat $slices $drain]
foreach instance $levels {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "no instance $instance in $top"
  }
  puts "FLAT instance $instance [get_property $cell ref_name]"
}

proc read_parasitics {} {
  global parasitics top
  dict for {instance file} $parasitics {
    if {$instance eq $top} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# Read the parasitics before the constraints, so that the port budgets find
# the mean arrival of the built tree, and again after them, because a load
# set after the parasitics is timed wrongly until they are read again.
read_parasitics
step parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# OpenSTA keeps only the falling clock arc of an ASAP7 ICG whose SE is held
# at 1, which leaves every gated register unclocked in shift. The constant is
# moved from the scan enable port to the scan flops' own SE pins, so the gates
# pass the clock and the chains are still timed as in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "FLAT scan_enable flops [llength $scan_flops]"
}
step constraints
read_parasitics

# -----------------------------------------------------------------------------
# Annotation and constraints
# -----------------------------------------------------------------------------
# A driver without loads, such as an unused input port, has nothing to time,
# so it is counted apart from the unannotated drivers.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set report [open $out_dir/annotation.rpt]
set unannotated 0
set unloaded 0
set partial ""
set section ""
while {[gets $report line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
close $report
if {$partial eq ""} {
  fail "no counts in $out_dir/annotation.rpt"
}
puts "FLAT annotation unannotated $unannotated partial $partial unloaded $unloaded"
step annotation

check_setup -verbose > $out_dir/check_setup.rpt
set report [open $out_dir/check_setup.rpt]
set unconstrained 0
set findings 0
while {[gets $report line] >= 0} {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^Warning} $line]} {
    incr findings
  }
}
close $report
puts "FLAT constraints unconstrained $unconstrained other $findings"
step check_setup

# -----------------------------------------------------------------------------
# Clock arrival by level
# -----------------------------------------------------------------------------
# Arrivals at register clock pins, midway between early and late as the port
# budgets take them, grouped by the hardened instance that holds them. The
# memories are left out, as sign-off leaves them out of the clock's mean.
set memories [expr {[info exists ::env(FLAT_MEMORIES)] ? $::env(FLAT_MEMORIES) : ""}]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    if {[get_property [$pin instance] ref_name] in $memories} {
      continue
    }
    set level $top
    foreach instance $levels {
      if {[string first $instance/ [get_full_name $pin]] == 0} {
        set level $instance
      }
    }
    dict lappend arrivals $level [ps [lindex [dict values $corners] 0]]
  }
  dict for {level times} $arrivals {
    puts [format "FLAT arrival %s %s registers %d min %.1f mean %.1f max %.1f" $level $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
}
step arrival

# A script that sources this one for the loaded design alone stops here.
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# Each group is a list of report_checks arguments that selects its paths.

proc level_cells {instance} {
  return [get_cells -filter "is_hierarchical == 0" $instance/*]
}

proc top_registers {pattern} {
  return [get_cells -filter "is_hierarchical == 0" $pattern]
}

set groups [dict create all {}]
foreach slice $slices {
  dict set groups xbar_to_$slice [list -through [get_pins $slice/in_*]]
  dict set groups ${slice}_to_top [list -through [get_pins "$slice/ready $slice/ret_* $slice/cmt_*"]]
}
if {[llength $slices]} {
  set requests [top_registers {u_xbar.drain_register* u_xbar.drain_valid*}]
  set slice_inputs {}
  foreach slice $slices {
    lappend slice_inputs {*}[get_pins $slice/in_*]
  }
  dict set groups drain_requests_to_slices [list -from $requests -through $slice_inputs]
}
if {$drain ne ""} {
  dict set groups drain_to_top [list -through [get_pins "$drain/drq*_valid $drain/drq*_addr* $drain/reg_ack $drain/reg_err $drain/reg_rdata*"]]
  dict set groups top_to_drain [list -through [get_pins "$drain/drq*_ready $drain/ret_* $drain/cmt* $drain/reg_req $drain/reg_write $drain/reg_addr* $drain/reg_wdata* $drain/reg_wstrb* $drain/rst_n"]]
  dict set groups drain_ports [list -through [get_pins "$drain/drn_*"]]
}
foreach instance $levels {
  set cells [level_cells $instance]
  dict set groups within_$instance [list -from $cells -to $cells]
}

# A partition timed alone gets the same group, without its port paths.
if {![llength $levels]} {
  set cells [get_cells *]
  dict set groups within_$top [list -from $cells -to $cells]
}

# -----------------------------------------------------------------------------
# Slack by group
# -----------------------------------------------------------------------------
# The skew of a path is the clock arrival at its capturing register less that
# at its launching register, so a positive figure helps setup and hurts hold.
# Paths from ports have no launching register and are left out of it. A path
# lists its pins from the endpoint back to the clock source, so the launching
# clock pin follows the startpoint on the same instance.
proc launch_pin {end} {
  set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
  set start [get_full_name [get_property $end startpoint]]
  set next [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  if {$next eq "" || [file dirname $start] eq "." || [file dirname $next] ne [file dirname $start]} {
    return ""
  }
  return $next
}

foreach {side check} {max setup min hold} {
  dict for {group selection} $groups {
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "FLAT slack $check $group none"
      continue
    }

    # The path ends live only until the timer runs again, so they are read
    # before any arrival is asked for.
    set worst [lindex $ends 0]
    set slack [ps [$worst slack]]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    set crossings {}
    foreach end $ends {
      set pin [launch_pin $end]
      if {$pin ne ""} {
        lappend crossings [list $pin [ps [$end target_clk_delay]]]
      }
    }
    set skews {}
    foreach crossing $crossings {
      lassign $crossing pin capture
      lappend skews [list [get_property [get_pins $pin] arrival_${side}_rise] $capture]
    }

    set failing [find_timing_paths -path_delay $side {*}$selection -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [ps [$end slack]]}]
    }
    puts [format "FLAT slack %s %s %.1f tns %.1f failing %d from %s to %s" $check $group \
      $slack $total [llength $failing] $from $to]
    if {[llength $skews]} {
      set differences [lmap pair $skews {expr {[lindex $pair 1] - [lindex $pair 0]}}]
      lassign [lindex $skews 0] launch capture
      puts [format "FLAT skew %s %s launch %.1f capture %.1f skew %.1f range %.1f %.1f over %d" $check $group \
        $launch $capture [expr {$capture - $launch}] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [llength $skews]]
    }
    report_checks -path_delay $side {*}$selection -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/${group}_$check.rpt
    report_checks -path_delay $side {*}$selection -group_path_count 50 -endpoint_path_count 1 \
      -format end -digits 1 >> $out_dir/${group}_$check.rpt
  }
  step $check
}

puts "FLAT done [expr {[clock seconds] - $started}] s"
