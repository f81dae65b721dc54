# -----------------------------------------------------------------------------
# 5_cts_top.tcl : clock tree steps of a top with partitions
# -----------------------------------------------------------------------------

# A partition's registers see its clock pin's arrival plus the tree inside,
# which its timing model gives as the minimum and maximum clock tree path.
proc model_insertion {master corner} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {[string match *.gz $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "cell \\(\"$master\"\\)" $text]} {
      continue
    }
    set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [format $pattern min] $text -> early] || ![regexp [format $pattern max] $text -> late]} {
      fail "no clock tree path in the model of $master ($lib)"
    }
    return [list $early $late]
  }
  fail "no model of $master at the $corner corner"
}

proc report_partition_clocks {label} {
  foreach pin [partition_clock_pins] {
    lassign $pin inst name master
    set line [format "CTS %-24s %-26s" "$label partition" $inst/$name]
    foreach corner {slow fast} {
      lassign [model_insertion $master $corner] early late
      set arrival [mean_arrival [list [get_pins $inst/$name]] $corner]
      append line [format "  %s pin %6.1f + tree %5.1f..%5.1f ps" [dict get {slow SS fast FF} $corner] \
        $arrival $early $late]
    }
    puts $line
  }
}

# -----------------------------------------------------------------------------
# Partition clocks
# -----------------------------------------------------------------------------
# The partitions' clock pins get a trunk of their own from the clock port,
# apart from the register tree, so that their registers and the top
# registers can be brought to the same time. Given the pins as sinks, the
# tree builder put 1,068 delay buffers and 5.4 ns of insertion into the tree
# when it read the partitions' insertion from their models. Told not to read
# it, it hung the pins at the top registers' arrival, 200 to 300 ps before
# the registers inside the partitions, and shared its branches between both.
#
# The trunk runs east in the north band just above the partition row, from
# the clock port at the west edge, with a BUFx12f every 60 um and one at each
# partition's clock pin. Its root's input stays open while the tree builder
# builds the register tree, which then sees no partition.
set trunk_pitch 60.0

proc build_partition_trunk {} {
  global partitions partition_pins trunk_root trunk_pitch
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set port     [$block findBTerm core_clk]
  set port_net [$port getNet]
  set buffer   [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]

  # Partition clock pins, west to east
  set found {}
  foreach inst $partitions {
    foreach iterm [[$block findInst $inst] getITerms] {
      if {[$iterm getNet] eq $port_net} {
        lappend found [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMax] $iterm]
      }
    }
  }
  if {[llength $found] != [llength $partitions]} {
    fail "found [llength $found] partition pins on core_clk for [llength $partitions] partitions"
  }
  set found [lsort -integer -index 0 $found]
  set trunk_y [expr {[tcl::mathfunc::max {*}[lmap pin $found {lindex $pin 1}]] + 2 * $dbu}]

  # Trunk stations
  set port_box [$port getBBox]
  set x [expr {[$port_box xMax] + 2 * $dbu}]
  set trunk_root [place_clock_buffer partition_clock_root $x [$port_box yMin]]
  set net [clock_net partition_clock_trunk_0]
  [$trunk_root findITerm Y] connect $net
  set stations [list [list $x $net]]
  set last_x [lindex $found end 0]
  set index 0
  while {$x < $last_x} {
    incr index
    set station [place_clock_buffer partition_clock_trunk_buffer_$index $x $trunk_y]
    [input_of $station] connect $net
    set net [clock_net partition_clock_trunk_$index]
    [$station findITerm Y] connect $net
    lappend stations [list $x $net]
    set x [expr {$x + int($trunk_pitch * $dbu)}]
  }

  # One buffer at each pin, fed by the last station west of it
  set partition_pins {}
  foreach pin $found {
    lassign $pin pin_x pin_y iterm
    set inst [[$iterm getInst] getName]
    set feed [lindex $stations 0 1]
    foreach station $stations {
      if {[lindex $station 0] <= $pin_x} {
        set feed [lindex $station 1]
      }
    }
    set label [regsub -all {\W} $inst _]
    set tap [place_clock_buffer ${label}_clock_buffer $pin_x $trunk_y]
    [input_of $tap] connect $feed
    set net [clock_net ${label}_clock]
    [$tap findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend partition_pins [list $inst [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
  }
  detailed_placement
  puts "CTS partition trunk: [llength $stations] stations, [llength $partition_pins] partition pins"
}

proc place_clock_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc connect_partition_trunk {} {
  global trunk_root
  [input_of $trunk_root] connect [[[ord::get_db_block] findBTerm core_clk] getNet]
  estimate_parasitics -placement
}

proc partition_clock_pins {} {
  global partition_pins
  return $partition_pins
}

# Loads of the clock port other than the trunk: the register tree's root
proc register_tree_loads {} {
  global trunk_root
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $loads]
}

# Mean arrival at the registers inside a partition, at the slow corner
proc partition_register_arrival {inst pin master} {
  lassign [model_insertion $master slow] early late
  return [expr {[mean_arrival [list [get_pins $inst/$pin]] slow] + ($early + $late) / 2.0}]
}

# Chain of delay buffers in front of a set of clock pins on one net
proc delay_clock_at {pin_names label count} {
  global delay_buffers
  for {set index 0} {$index < $count} {incr index} {
    incr delay_buffers
    insert_buffer -load_pins [get_pins $pin_names] -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name ${label}_delay_$delay_buffers -net_name ${label}_delay_$delay_buffers
    set buffer [net_driver [[sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]] getNet]]
    set pin_names [list "[$buffer getName]/[[[input_of $buffer] getMTerm] getName]"]
  }
  estimate_parasitics -placement
  return $pin_names
}
set delay_buffers 0

# One buffer goes in front of every group of pins first, to measure its
# delay, and then as many at a time as close three quarters of the gap, until
# the gap is under 10 ps.
proc close_gap {groups label gap_command message} {
  set per_buffer 0.0
  for {set round 0} {$round < 20} {incr round} {
    set gap [uplevel #0 $gap_command]
    if {$gap < 10.0} {
      return $gap
    }
    set count [expr {$per_buffer > 0.0 ? max(1, int(0.75 * $gap / $per_buffer)) : 1}]
    puts [format "CTS %s %.1f ps early, %d delay buffers before each of %d nets" $message $gap $count [llength $groups]]
    set groups [lmap group $groups {delay_clock_at $group $label $count}]
    set per_buffer [expr {max(2.0, ($gap - [uplevel #0 $gap_command]) / $count)}]
  }
  fail "$message still [uplevel #0 $gap_command] ps early after 20 rounds"
}

proc balance_partitions {} {
  set partition_pins [partition_clock_pins]
  set ::latest_partition 0.0
  foreach pin $partition_pins {
    set ::latest_partition [expr {max($::latest_partition, [partition_register_arrival {*}$pin])}]
  }
  puts [format "CTS latest partition registers %.1f ps, top registers %.1f ps" $::latest_partition [clock_mean core_clk]]

  set loads [register_tree_loads]
  close_gap $loads top_registers {expr {$::latest_partition - [clock_mean core_clk]}} "top registers"

  foreach pin $partition_pins {
    lassign $pin inst name master
    close_gap [list [list $inst/$name]] [regsub -all {\W} $inst _] \
      [list expr "\[clock_mean core_clk\] - \[partition_register_arrival $inst $name $master\]"] "$inst registers"
    puts [format "CTS %s registers at %.1f ps, top registers at %.1f ps" $inst \
      [partition_register_arrival {*}$pin] [clock_mean core_clk]]
  }
}

# -----------------------------------------------------------------------------
# Secondary clocks
# -----------------------------------------------------------------------------
# At the top the core tree also carries the partitions' insertion, so the
# AXI4-Lite registers, whose tree is short, arrive early against the core
# registers that they exchange the toggle handshake with. Buffers go in at the
# root of each other clock until its registers' mean is within half a buffer
# of the core registers' mean.
proc clock_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    fail "no propagated arrival for $clock"
  }
  return [expr {1e12 * [dict get $means slow]}]
}

proc balance_secondary_clocks {} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "core_clk"} {
      continue
    }
    set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] != 1} {
      fail "$name drives [llength $loads] pins from its port, expected the tree's root buffer"
    }
    close_gap [list $loads] $name [list expr "\[clock_mean core_clk\] - \[clock_mean $name\]"] "$name registers"
    puts [format "CTS clock %s mean %.1f ps, core_clk %.1f ps" $name [clock_mean $name] [clock_mean core_clk]]
  }
}
