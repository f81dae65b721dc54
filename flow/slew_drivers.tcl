# -----------------------------------------------------------------------------
# slew_drivers.tcl : a buffer at the driver of each net left over its limits
# -----------------------------------------------------------------------------
# repair_design judges a net by its own estimate of the wires. In the release
# run the tile's ECO stage found u_slice0/in_data[129]'s net at 341.5 ps of
# slew at SS on the extracted wires (an AO221x2 at 197.8, 220.3 um driving
# the slice's pin), against the limit of 320 ps, and repair_design changed
# nothing on that net. Each net that broke a slew or capacitance limit on the
# extracted wires before the repair, and that the repair left with the same
# pins and driver, and each net over a limit on the timer's figures after it, gets one
# strong buffer (ECO_SLEW_CELL) right at its driver, which then drives only
# the stub to it; at a partition's output pin the buffer stands just outside
# the partition's edge (hold_endpoint_location, flow/hold_endpoints.tcl).
# Sourced by flow/7_eco.tcl, which routes and extracts the changes and counts
# the violators again.

# Pins listed as VIOLATED in a report of report_check_types, up to the line
# MARKER if one is given.
proc slew_report_pins {path {marker ""}} {
  set file [open $path]
  set text [read $file]
  close $file
  if {$marker ne ""} {
    set end [string first $marker $text]
    if {$end < 0} {
      fail "$path has no line '$marker'"
    }
    set text [string range $text 0 $end-1]
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *(VIOLATED) $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# BEFORE: the pins of the extracted database's report; MASTERS and
# CONNECTIONS: each cell's master and each net's pins before the repair
# (snapshot in flow/7_eco.tcl). A net from BEFORE counts as left alone when
# its pins and its driver's master are unchanged. Returns the number of
# buffers inserted.
proc repair_slew_at_drivers {before masters connections cell path} {
  report_check_types -scenes slow -max_slew -max_capacitance -violators > $path
  set after [slew_report_pins $path]
  set nets  {}
  foreach {name kind} [concat [lmap pin $before {list $pin before}] [lmap pin $after {list $pin after}]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "SLEW pin $name: not a cell's pin now, left"
      continue
    }
    set net  [get_nets -of_objects $pin]
    set db   [sta::sta_to_db_net $net]
    set key  [$db getName]
    if {[dict exists $nets $key]} {
      continue
    }
    set driver ""
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      puts "SLEW net [get_full_name $net]: driven by a port, left"
      dict set nets $key ""
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {$kind eq "before" && (![dict exists $connections $key] || [dict get $connections $key] ne [net_pins $db]
                              || ![dict exists $masters [$inst getName]]
                              || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName])} {
      puts "SLEW net [get_full_name $net]: changed by repair_design, left to the count after routing"
      dict set nets $key ""
      continue
    }
    dict set nets $key [get_full_name $driver]
  }

  set added 0
  dict for {key driver} $nets {
    if {$driver eq ""} {
      continue
    }
    set pin   [get_pins $driver]
    set loads {}
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "input"} {
        lappend loads $candidate
      }
    }
    if {$loads eq ""} {
      puts "SLEW net $key: no cell input on it, left"
      continue
    }
    incr added
    insert_buffer -load_pins $loads -buffer_cell $cell -location [hold_endpoint_location $pin] \
      -buffer_name slew_driver_$added -net_name slew_driver_net_$added
    # The new cell is found as the driver of the first load's net, since
    # insert_buffer may change the name that it is given.
    set inserted ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inserted $iterm
      }
    }
    if {$inserted eq "" || [[[$inserted getInst] getMaster] getName] ne $cell} {
      puts "SLEW-ERROR net $key: no $cell in front of [get_full_name [lindex $loads 0]] after insert_buffer"
      return -1
    }
    puts "SLEW net $key: [[$inserted getInst] getName] ($cell) inserted at its driver $driver, before [llength $loads] loads"
  }
  puts "SLEW drivers: $added buffers inserted"
  return $added
}
