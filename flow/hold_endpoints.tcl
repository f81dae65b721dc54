# -----------------------------------------------------------------------------
# hold_endpoints.tcl : delay cells at the endpoints that hold repair leaves
# -----------------------------------------------------------------------------
# repair_timing -hold can leave an endpoint short without inserting anything:
# in the release run the tile's global route ended at -0.1 ps at FF on
# u_drain/drn_ready, an input of the drain engine fed straight from the
# tile's input buffer, where the repair reported RSZ-0064 with no buffer on
# that net, and did the same when it ran again on that database alone. Each
# endpoint still below zero at either corner gets one delay cell in front of
# its own pin (insert_buffer), as the tile's clock tree stage does at its
# ports; a cell that takes the endpoint's setup below zero is taken out again.
# Sourced by flow/7_eco.tcl, which routes the changes.

proc hold_endpoint_setup {pin} {
  set path [find_timing_paths -path_delay max -corner slow -to $pin]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# Endpoints below zero at either corner, by name, at most LIMIT of them.
proc hold_short_endpoints {limit} {
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count $limit -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  return [lrange $pins 0 [expr {$limit - 1}]]
}

# Where a delay cell for PIN goes: at a standard cell's pin, or just outside
# a partition's edge in front of its pin, so that the cell drives a short
# stub and the net's old driver keeps the long wire. Microns.
proc hold_endpoint_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst  [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set step    [expr {2 * $dbu}]
    set gaps [list \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $step}] $y] \
      [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $step}] $y] \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $step}]] \
      [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $step}]]]
    set best ""
    foreach {gap point} $gaps {
      if {$best eq "" || $gap < $best} {
        set best $gap
        lassign $point x y
      }
    }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CELLS: the cells to try, least delay first; each endpoint gets the first,
# and the next one in its place while hold is still short and setup allows.
# ESTIMATE: the command that times the new nets, or nothing, in which case
# they are timed without wires until they are routed and extracted.
proc repair_hold_at_endpoints {cells estimate {limit 50}} {
  set added 0
  set taken 0
  foreach name [hold_short_endpoints $limit] {
    set pin [get_pins $name]
    incr added
    insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] -location [hold_endpoint_location $pin] \
      -buffer_name hold_endpoint_$added -net_name hold_endpoint_net_$added
    set inserted ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inserted [[$iterm getInst] getName]
      }
    }
    if {$inserted eq ""} {
      puts "HOLD-ERROR endpoint $name: no cell found in front of it after insert_buffer"
      return -1
    }
    {*}$estimate
    if {[hold_endpoint_setup $pin] < 0} {
      remove_buffers $inserted
      incr taken
      {*}$estimate
      puts "HOLD endpoint $name: no delay cell, [lindex $cells 0] would take setup below zero"
      continue
    }
    set used [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[hold_endpoint_slack $pin fast] >= 0 && [hold_endpoint_slack $pin slow] >= 0} {
        break
      }
      replace_cell [get_cells $inserted] $cell
      {*}$estimate
      if {[hold_endpoint_setup $pin] < 0} {
        replace_cell [get_cells $inserted] $used
        {*}$estimate
        break
      }
      set used $cell
    }
    puts [format "HOLD endpoint %s: %s inserted, hold SS %.1f FF %.1f ps, setup %.1f ps" $name $used \
      [hold_endpoint_slack $pin slow] [hold_endpoint_slack $pin fast] [hold_endpoint_setup $pin]]
  }
  puts "HOLD endpoints: [expr {$added - $taken}] delay cells inserted, $taken left out"
  return [expr {$added - $taken}]
}

proc hold_endpoint_slack {pin corner} {
  set path [find_timing_paths -path_delay min -corner $corner -to $pin]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}
