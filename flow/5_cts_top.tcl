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
# Trunks
# -----------------------------------------------------------------------------
# The partitions block M1 to M6 over the whole partition row, and the top's
# registers sit in the north band, above it, and in the south band, below it.
# Given one root at the clock port, the tree builder put its first branch
# points in the channels between partitions, and with global routes the top
# registers came 390 ps after their estimate. So every branch starts from a
# trunk of BUFx12f placed by this script no more than 60 um apart, in the
# west margin and the two bands, and the tree builder builds only the local
# trees at the trunks' ends. The partitions' clock pins hang on the north
# trunk, one buffer each.
set trunk_pitch 60.0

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

# Buffer at (x, y) driven by a net, driving a new net
proc clock_stage {name net x y} {
  set buffer [place_clock_buffer $name $x $y]
  [input_of $buffer] connect $net
  set output [clock_net ${name}_clock]
  [$buffer findITerm Y] connect $output
  return $output
}

# Stations along a path of horizontal and vertical legs, from a net driven
# at the path's first point. Returns each station's location and net.
proc build_trunk {label net path} {
  global trunk_pitch
  set step     [expr {int($trunk_pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set stations {}
  set index    0
  lassign [lindex $path 0] x y
  foreach point [lrange $path 1 end] {
    lassign $point x1 y1
    while {$x != $x1 || $y != $y1} {
      set move [expr {min($step, abs($x1 - $x) + abs($y1 - $y))}]
      if {$x != $x1} {
        set x [expr {$x1 > $x ? $x + $move : $x - $move}]
      } else {
        set y [expr {$y1 > $y ? $y + $move : $y - $move}]
      }
      incr index
      set net [clock_stage ${label}_trunk_$index $net $x $y]
      lappend stations [list $x $y $net]
    }
  }
  return $stations
}

# Last station at or west of x on a trunk that runs east
proc station_west_of {stations x} {
  set feed [lindex $stations 0 2]
  foreach station $stations {
    if {[lindex $station 0] <= $x} {
      set feed [lindex $station 2]
    }
  }
  return $feed
}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock pins on a port's net, other than the given buffers
proc port_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register groups of at most 96 clock pins and 40 um a side, by halving the
# longer side at the median. The tree builder, given a whole band, hung the
# return merge's commit registers, a row 175 um long under the partitions,
# on leaf buffers up to 115 um away: 115.8 ps after the mean and 61 ps of
# clock slew at the final tile.
set group_sinks  96
set group_extent 40.0

proc split_group {iterms} {
  global group_sinks group_extent
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs  [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
  set ys  [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= $group_sinks && $width <= $group_extent && $height <= $group_extent} {
    return [list $iterms]
  }
  set keyed  [lmap iterm $iterms x $xs y $ys {list [expr {$width >= $height ? $x : $y}] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

# Root of one band's registers: a buffer at the trunk's end for the clock
# gates and for one buffer at the centre of each group of ungated registers,
# so that every gated branch and every group has an entry pin where the
# balance can add delay. The tree builder then builds each group's own tree.
proc build_band_root {label feed x y sinks} {
  global tree_nets ungated_entries
  set root_net [clock_stage ${label}_register_root $feed $x $y]
  lappend tree_nets [$root_net getName]
  set ungated {}
  foreach iterm $sinks {
    $iterm disconnect
    if {[is_clock_gate [$iterm getInst]]} {
      $iterm connect $root_net
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    } else {
      lappend ungated $iterm
    }
  }
  set groups [expr {$ungated eq "" ? {} : [split_group $ungated]}]
  set index  0
  foreach group $groups {
    incr index
    lassign [centre_of $group] group_x group_y
    set name      ${label}_group_$index
    set group_net [clock_stage $name $root_net $group_x $group_y]
    foreach iterm $group {
      $iterm connect $group_net
    }
    lappend tree_nets [$group_net getName]
    dict set ungated_entries [$group_net getName] $name/[[[input_of [[ord::get_db_block] findInst $name]] getMTerm] getName]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "CTS %s group %d: %d clock pins around (%.1f, %.1f)" $label $index [llength $group] \
      [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
  }
  puts [format "CTS %s registers: %d clock pins, %d ungated in %d groups" $label [llength $sinks] [llength $ungated] \
    [llength $groups]]
}

proc build_top_trunks {} {
  global partitions partition_pins partition_entries tree_nets ungated_entries
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set tree_nets         {}
  set ungated_entries   {}
  set partition_entries {}

  # Partition row and clock pins, west to east
  set row_y0 1e12
  set row_y1 -1e12
  set found  {}
  set port_net [[$block findBTerm core_clk] getNet]
  foreach inst $partitions {
    set box [[$block findInst $inst] getBBox]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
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
  set row_middle [expr {($row_y0 + $row_y1) / 2}]
  set north_y    [expr {[tcl::mathfunc::max {*}[lmap pin $found {lindex $pin 1}]] + 2 * $dbu}]
  set south_y    [expr {$row_y0 - 8 * $dbu}]

  # Registers by band
  set north {}
  set south {}
  foreach iterm [port_loads core_clk] {
    if {[[$iterm getInst] getName] in $partitions} {
      continue
    }
    if {[[[$iterm getInst] getBBox] yMin] > $row_middle} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  lassign [centre_of $north] north_x
  lassign [centre_of $south] south_x

  # North trunk: partition pins and the north registers
  set port_box [[$block findBTerm core_clk] getBBox]
  set x0       [expr {[$port_box xMax] + 2 * $dbu}]
  set y0       [$port_box yMin]
  set root     [place_clock_buffer core_clock_north_root $x0 $y0]
  [input_of $root] connect $port_net
  set net      [clock_net core_clock_north_root_clock]
  [$root findITerm Y] connect $net
  set east     [expr {max([lindex $found end 0], $north_x)}]
  set stations [build_trunk core_clock_north $net [list [list $x0 $y0] [list $x0 $north_y] [list $east $north_y]]]

  set partition_pins {}
  foreach pin $found {
    lassign $pin pin_x pin_y iterm
    set inst  [[$iterm getInst] getName]
    set label [regsub -all {\W} $inst _]
    set net   [clock_stage ${label}_clock_buffer [station_west_of $stations $pin_x] $pin_x $north_y]
    $iterm disconnect
    $iterm connect $net
    dict set partition_entries $inst ${label}_clock_buffer/[[[input_of [$block findInst ${label}_clock_buffer]] getMTerm] getName]
    lappend partition_pins [list $inst [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
  }
  build_band_root north [station_west_of $stations $north_x] $north_x $north_y $north
  set north_stations [llength $stations]

  # South trunk: down the west margin and east below the partition row
  set root     [place_clock_buffer core_clock_south_root $x0 $y0]
  [input_of $root] connect $port_net
  set net      [clock_net core_clock_south_root_clock]
  [$root findITerm Y] connect $net
  set stations [build_trunk core_clock_south $net [list [list $x0 $y0] [list $x0 $south_y] [list $south_x $south_y]]]
  build_band_root south [lindex $stations end 2] $south_x $south_y $south
  set south_stations [llength $stations]

  # Secondary clocks: the same from their own ports, to their registers' centre
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "core_clk"} {
      continue
    }
    set port     [get_full_name [lindex [get_property $clock sources] 0]]
    set sinks    [port_loads $port]
    set port_box [[$block findBTerm $port] getBBox]
    set x0       [expr {[$port_box xMax] + 2 * $dbu}]
    set y0       [$port_box yMin]
    lassign [centre_of $sinks] x1 y1
    set root     [place_clock_buffer ${name}_root $x0 $y0]
    [input_of $root] connect [[$block findBTerm $port] getNet]
    set net      [clock_net ${name}_root_clock]
    [$root findITerm Y] connect $net
    set stations [build_trunk $name $net [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
    build_band_root $name [lindex $stations end 2] $x1 $y1 $sinks
  }

  detailed_placement {*}$::legalize_args
  puts "CTS trunks: $north_stations north and $south_stations south stations, [llength $partition_pins] partition pins"
  puts "CTS tree nets: $tree_nets"
}

# Names as the tree builder reads them, separated by spaces
proc top_tree_nets {} {
  global tree_nets
  return [join $tree_nets " "]
}

proc partition_clock_pins {} {
  global partition_pins
  return $partition_pins
}

# Mean arrival at the registers inside a partition, at the slow corner
proc partition_register_arrival {inst pin master} {
  lassign [model_insertion $master slow] early late
  return [expr {[mean_arrival [list [get_pins $inst/$pin]] slow] + ($early + $late) / 2.0}]
}

# Chain of delay buffers in front of a set of clock pins on one net. The
# pins are STA objects, since names with brackets do not match as patterns.
# Buffers and nets take different names, since a netlist reader refuses a
# cell and a wire of the same name.
proc delay_clock_at {pins label count {estimate 1}} {
  global delay_buffers
  for {set index 0} {$index < $count} {incr index} {
    incr delay_buffers
    insert_buffer -load_pins $pins -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name ${label}_delay_$delay_buffers -net_name ${label}_delay_net_$delay_buffers
    set buffer [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    set pins   [get_pins "[$buffer getName]/[[[input_of $buffer] getMTerm] getName]"]
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $pins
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

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The core clock's branches are the partitions, each band's ungated
# registers and each clock gate's registers. Each gets delay at its entry
# pin until its registers' mean arrival at SS is within 10 ps of the latest.
proc branch_arrival {name} {
  global branches
  set branch [dict get $branches $name]
  if {[dict exists $branch partition]} {
    return [partition_register_arrival {*}[dict get $branch partition]]
  }
  return [mean_arrival [dict get $branch registers] slow]
}

proc branch_gap {name target} {
  return [expr {$target - [branch_arrival $name]}]
}

# A partition's delay goes in front of its pin's buffer, so that the buffer
# still drives the pin: a BUFx2 there took 38 to 55 ps in place of 17.
proc core_branches {} {
  global ungated_entries partition_entries
  set branches {}
  foreach pin [partition_clock_pins] {
    set inst [lindex $pin 0]
    dict set branches $inst [dict create entry [get_pins [dict get $partition_entries $inst]] partition $pin]
  }
  set roots     {}
  set registers {}
  dict for {net pin} $ungated_entries {
    dict set roots $net [get_pins $pin]
  }
  foreach gate [get_cells -filter "is_clock_gate == 1"] {
    set inst [sta::sta_to_db_inst $gate]
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set roots [[[$inst findITerm GCLK] getNet] getName] $pin
      }
    }
  }
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {![dict exists $roots [$net getName]] && [set driver [net_driver $net]] ne ""} {
      set net [[input_of $driver] getNet]
    }
    if {[dict exists $roots [$net getName]]} {
      dict lappend registers [$net getName] $pin
    }
  }
  dict for {net pins} $registers {
    dict set branches $net [dict create entry [dict get $roots $net] registers $pins]
  }
  return $branches
}

# Every branch that is 10 ps or more early against the latest one gets, in
# one round, as many delay buffers as close three quarters of its gap at its
# own last delay a buffer, and the parasitics are estimated once a round: a
# round for each branch took most of an hour with a group of ungated
# registers a branch. The first round puts one buffer on each, to measure it.
# The target stays the latest branch before the balance, because a branch
# that overshot it would otherwise pull every other one after it.
proc balance_core_branches {} {
  global branches
  set branches   [core_branches]
  set arrivals   [dict create]
  foreach name [dict keys $branches] {
    dict set arrivals $name [branch_arrival $name]
  }
  set target     [tcl::mathfunc::max {*}[dict values $arrivals]]
  set per_buffer [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set moved [dict create]
    dict for {name arrival} $arrivals {
      set gap [expr {$target - $arrival}]
      if {$gap < 10.0} {
        continue
      }
      set count [expr {[dict exists $per_buffer $name] ? max(1, int(0.75 * $gap / [dict get $per_buffer $name])) : 1}]
      set old_entry [dict get $branches $name entry]
      set entry [delay_clock_at $old_entry [regsub -all {\W} $name _] $count 0]
      dict set branches $name entry $entry
      dict set moved $name [list $count $old_entry $entry]
    }
    puts [format "CTS balance round %d: target %.1f ps, %d branches delayed" $round $target [dict size $moved]]
    if {[dict size $moved] == 0} {
      break
    }
    estimate_parasitics -placement

    # A buffer's delay is read across its own chain, since the loads that the
    # chains take off the trunks make every branch a little earlier at once.
    dict for {name move} $moved {
      lassign $move count old_entry entry
      set chain [expr {[mean_arrival $old_entry slow] - [mean_arrival $entry slow]}]
      dict set per_buffer $name [expr {max(5.0, $chain / $count)}]
      dict set arrivals $name [branch_arrival $name]
    }
  }
  if {[dict size $moved] != 0} {
    fail "branches still apart after $round balance rounds: [dict keys $moved]"
  }
  foreach name [dict keys $branches] {
    puts [format "CTS branch %-36s %6.1f ps" $name [branch_arrival $name]]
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
    close_gap [list [get_pins $loads]] $name [list expr "\[clock_mean core_clk\] - \[clock_mean $name\]"] "$name registers"
    puts [format "CTS clock %s mean %.1f ps, core_clk %.1f ps" $name [clock_mean $name] [clock_mean core_clk]]
  }
}

# -----------------------------------------------------------------------------
# Hold at the ports
# -----------------------------------------------------------------------------
# An input port's stem is shared by endpoints whose clocks arrive early and
# late. General hold repair delayed the stem, and so the early endpoints'
# setup: three hold buffers on each acc*_addr stem left 9.3 ps of setup
# missing at the first tile's sign-off. Here a delay cell goes in front of
# each late endpoint's own data pin instead, one a round, where its setup
# can take it, and general repair mends what is left. Each round puts in the
# largest delay cell, HB4xp67, which gives 1.9 times the delay of an HB2xp67
# in 1.4 times its width: with HB2xp67 cells the tile took 4,323 of them,
# four to most accumulate inputs, in rows of the north band that they filled
# to 79 %, and legalization set the cells of a chain so far apart that two
# of one chain drove 9 to 10 fF at 172 to 191 ps of slew. A cell after which
# the endpoint's setup misses its margin steps down to the next smaller
# delay cell, and is taken out if the smallest misses too: an HB4 (77 ps at
# SS) put in on a setup reserve of 40 ps left 25.8 ps of setup missing.
set hold_parasitics -placement

proc repair_port_hold_at_endpoints {margin setup_reserve setup_margin} {
  set ladder [lreverse [lsort -dictionary $::env(HOLD_DELAY_CELLS)]]
  set cell   [lindex $ladder 0]
  set added 0
  set taken 0
  for {set round 0} {$round < 4} {incr round} {
    set found {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [list [get_full_name [get_property $path startpoint]] [get_property $path endpoint]]
    }

    # Path ends die with the next search, so names are taken first. A port's
    # pin has no hierarchy separator in its name.
    set pins {}
    foreach pair $found {
      lassign $pair start pin
      if {[string first / $start] >= 0 || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      if {[endpoint_setup $pin] < $setup_reserve} {
        continue
      }
      lappend pins $pin
    }
    if {$pins eq ""} {
      break
    }
    set inserted {}
    # insert_buffer appends a number to the names, so each new cell is
    # found again as its endpoint's driver.
    foreach pin $pins {
      incr added
      insert_buffer -load_pins $pin -buffer_cell $cell \
        -buffer_name port_hold_$added -net_name port_hold_net_$added
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend inserted [list [[$iterm getInst] getName] $pin]
        }
      }
    }
    estimate_parasitics $::hold_parasitics

    # Setup check of each new cell, down the ladder of delay cells
    set short   $inserted
    set stepped 0
    foreach smaller [lrange $ladder 1 end] {
      set still {}
      foreach pair $short {
        lassign $pair name pin
        if {[endpoint_setup $pin] < $setup_margin} {
          replace_cell [get_cells $name] $smaller
          lappend still $pair
        }
      }
      set short $still
      if {$short eq ""} {
        break
      }
      incr stepped [llength $short]
      estimate_parasitics $::hold_parasitics
    }
    set removed {}
    foreach pair $short {
      lassign $pair name pin
      if {[endpoint_setup $pin] < $setup_margin} {
        lappend removed $name
      }
    }
    if {$removed ne ""} {
      remove_buffers {*}$removed
      incr taken [llength $removed]
      estimate_parasitics $::hold_parasitics
    }
    puts [format "CTS port hold round %d: %d endpoints delayed with %s, %d steps to a smaller cell, %d taken out, worst hold %.1f ps, setup %.1f ps" \
      $round [llength $pins] $cell $stepped [llength $removed] [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
  }
  puts "CTS port hold: [expr {$added - $taken}] delay cells at endpoints, $taken taken out again"
}

proc endpoint_setup {pin} {
  set path [find_timing_paths -path_delay max -corner slow -to $pin]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# -----------------------------------------------------------------------------
# Hold after the partitions' outputs
# -----------------------------------------------------------------------------
# With the partitions' fast views tightened to the outputs' minimum budget
# (flow/budget_view.py), the return merge's registers, clocked after the
# partitions' registers, missed hold after every slice output. repair_timing
# put its buffers at the registers' D pins, which the return select's long
# fan-out path shares, and left 84 endpoints up to 17.0 ps short at FF at
# this stage and 6 up to 33.2 ps short after global route, with setup at
# -43.8 ps on the select paths (runs/route_gab_tile.rst section 16.6). Here
# the delay cell goes on the output's own net, just outside the partition's
# edge, in front of all its loads, where only paths from that output pass,
# one a round while the setup through the output allows it. The margin is the
# repair's plus EXTRA: the south band's clock trunk came out 54.8 ps later at
# SS on its routed wires than on the estimate here (the same section).
proc repair_partition_output_hold {margin extra setup_reserve setup_margin} {
  global partitions
  set cells [lsort -dictionary $::env(HOLD_DELAY_CELLS)]
  set small [lindex $cells 0]
  set cell  [lindex $cells end]
  set added 0
  set taken 0
  for {set round 0} {$round < 6} {incr round} {
    set outputs {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr {$margin + $extra}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set name [get_full_name $pin]
        set cut  [string first / $name]
        if {$cut < 0 || [string range $name 0 [expr {$cut - 1}]] ni $partitions} {
          continue
        }
        if {[get_property $pin direction] eq "output" && [lsearch -exact $outputs $name] < 0} {
          lappend outputs $name
        }
        break
      }
    }
    set pins {}
    foreach name $outputs {
      if {[partition_output_setup [get_pins $name]] >= $setup_reserve} {
        lappend pins $name
      }
    }
    if {$pins eq ""} {
      break
    }
    set inserted {}
    foreach name $pins {
      set pin   [get_pins $name]
      set loads {}
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {$loads eq ""} {
        continue
      }
      incr added
      insert_buffer -load_pins $loads -buffer_cell $cell -location [hold_endpoint_location $pin] \
        -buffer_name partition_hold_$added -net_name partition_hold_net_$added
      # insert_buffer appends a number to the name, so the cell is found
      # again as its loads' new driver.
      set buffer [net_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
      lappend inserted [list [$buffer getName] $name]
    }
    estimate_parasitics -placement

    # Setup through each output with its new cell
    set removed {}
    foreach pair $inserted {
      lassign $pair buffer name
      if {[partition_output_setup [get_pins $name]] < $setup_margin} {
        replace_cell [get_cells $buffer] $small
        estimate_parasitics -placement
        if {[partition_output_setup [get_pins $name]] < $setup_margin} {
          lappend removed $buffer
        }
      }
    }
    if {$removed ne ""} {
      remove_buffers {*}$removed
      incr taken [llength $removed]
      estimate_parasitics -placement
    }
    puts [format "CTS partition output hold round %d: %d outputs delayed, %d taken out, worst hold %.1f ps, setup %.1f ps" \
      $round [llength $inserted] [llength $removed] [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
  }
  puts "CTS partition output hold: [expr {$added - $taken}] delay cells after partition outputs, $taken taken out again"
}

proc partition_output_setup {pin} {
  set path [find_timing_paths -path_delay max -corner slow -through $pin]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}
