# -----------------------------------------------------------------------------
# flat_budget.tcl : timing at every partition pin, flat or alone
# -----------------------------------------------------------------------------
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# A partition timed alone is reported as one instance named by its module,
# whose pins are its ports.
set budget_clock [expr {[info exists ::env(FLAT_BUDGET_CLOCK)] ? $::env(FLAT_BUDGET_CLOCK) : "core_clk"}]
if {[llength $levels]} {
  set instances $levels
  foreach instance $levels {
    dict set prefixes $instance $instance/
  }
} else {
  set instances [list $top]
  dict set prefixes $top ""
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc figure {value} {
  if {$value eq "" || [string match -nocase "*inf*" $value]} {
    return ""
  }
  return $value
}

proc within {prefix name} {
  return [expr {[string range $name 0 [string length $prefix]-1] eq $prefix}]
}

proc worst {side values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::$side {*}$values]]
}

# -----------------------------------------------------------------------------
# Reference register of each partition
# -----------------------------------------------------------------------------
# As the partition's constraints choose it: the register whose rising clock
# arrival, midway between early and late, is nearest the mean of its
# registers, the memories left out.
lassign [::clock_arrival::measure $budget_clock] clock_name clock_pins clock_means
if {![dict size $clock_pins]} {
  fail "clock $budget_clock reaches no register"
}
foreach instance $instances {
  set prefix [dict get $prefixes $instance]
  set times {}
  dict for {pin corners} $clock_pins {
    if {![within $prefix [get_full_name $pin]]} {
      continue
    }
    if {[get_property [$pin instance] ref_name] in $memories} {
      continue
    }
    dict set times $pin [lindex [dict values $corners] 0]
  }
  if {![dict size $times]} {
    fail "no $budget_clock register in $instance"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

  set ranked {}
  dict for {pin time} $times {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock_name]} {
      continue
    }
    set middle [lindex [dict values [dict get $rising $clock_name]] 0]
    lappend ranked [list [expr {abs($middle - $mean)}] [get_full_name $pin]]
  }
  if {![llength $ranked]} {
    fail "every $budget_clock register in $instance is clocked inverted"
  }
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set pin [get_pins $reference]

  # Where the reference's clock path enters the partition, early and late
  set entries {}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { \S+ \(clock prop\)} [$path tag]] || [string first " $clock_name " [$path tag]] < 0} {
        continue
      }
      foreach point [lreverse [$path pins]] {
        if {[within $prefix [get_full_name $point]]} {
          dict set entries $side $point
          break
        }
      }
    }
    $paths finish
  }
  if {[dict size $entries] != 2
      || [get_full_name [dict get $entries max]] ne [get_full_name [dict get $entries min]]} {
    fail "no single entry of the clock into $instance on the path to $reference"
  }
  set entry [dict get $entries max]
  set entry_late [figure [get_property $entry arrival_max_rise]]
  set entry_early [figure [get_property $entry arrival_min_rise]]
  if {$entry_late eq "" || $entry_early eq ""} {
    fail "no rising clock arrival at [get_full_name $entry]"
  }
  puts [format "BUDGET reference %s %s %s registers %d mean %.1f late %.1f early %.1f entry %s late %.1f early %.1f" \
    $instance $clock_name $reference [dict size $times] [ps $mean] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_full_name $entry] $entry_late $entry_early]
}
step reference

# -----------------------------------------------------------------------------
# Partition pins
# -----------------------------------------------------------------------------
# Each pin is timed at the partition's own cells on its net: the loads of an
# input, the driver of an output. Required times come from arrival and slack
# of one transition, so that they hold for the worst path through the cell.
foreach instance $instances {
  set prefix [dict get $prefixes $instance]
  set boundary [expr {$prefix eq "" ? [get_ports *] : [get_pins $instance/*]}]
  foreach pin $boundary {
    set name [get_full_name $pin]
    set port [string range $name [string length $prefix] end]
    set direction [get_property $pin direction]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "no net inside $instance for its pin $port"
    }
    set timed {}
    set others 0
    foreach cell [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
      if {[get_property $cell direction] eq $direction} {
        lappend timed $cell
      } else {
        incr others
      }
    }
    set arrivals_max {}
    set arrivals_min {}
    set requireds_max {}
    set requireds_min {}
    foreach cell $timed {
      foreach edge {rise fall} {
        set late  [figure [get_property $cell arrival_max_$edge]]
        set early [figure [get_property $cell arrival_min_$edge]]
        set setup [figure [get_property $cell slack_max_$edge]]
        set hold  [figure [get_property $cell slack_min_$edge]]
        lappend arrivals_max $late
        lappend arrivals_min $early
        if {$late ne "" && $setup ne ""} {
          lappend requireds_max [expr {$late + $setup}]
        }
        if {$early ne "" && $hold ne ""} {
          lappend requireds_min [expr {$early - $hold}]
        }
      }
    }
    puts [format "BUDGET pin %s %s %s cells %d others %d arrival %s %s required %s %s" $instance $port $direction \
      [llength $timed] $others \
      [worst max $arrivals_max] [worst min $arrivals_min] [worst min $requireds_max] [worst max $requireds_min]]
  }
}
step pins
puts "BUDGET done [expr {[clock seconds] - $started}] s"
