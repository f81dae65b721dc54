# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# -----------------------------------------------------------------------------

namespace eval scan_stitch {
  variable max_trace 64
}

# The clock port behind a flop, through clock gates and buffers
proc scan_stitch::clock_port {flop} {
  variable max_trace
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < $max_trace && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_stitch::driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port found behind [$flop getName]"
}

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set core [$block getCoreArea]
  return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc scan_stitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops in bands across the shorter side of their box, alternating direction.
# The band count balances the runs along the bands against the steps within
# them; parity, when given (0 even, 1 odd), takes the nearest count of that
# parity, which puts the two ends at the same end of the box (even) or at
# opposite ends (odd). flip runs the first band downwards.
proc scan_stitch::serpentine {flops {parity ""} {flip 0}} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [lindex $flop 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set along 0
    set across 1
    set long $width
    set short $height
    set base [tcl::mathfunc::min {*}$ys]
  } else {
    set along 1
    set across 0
    set long $height
    set short $width
    set base [tcl::mathfunc::min {*}$xs]
  }

  set ideal [expr {sqrt([llength $flops] * double($short) / (3.0 * $long))}]
  set bands [expr {max(1, int(round($ideal)))}]
  if {$parity ne "" && $bands % 2 != $parity} {
    if {$bands > 1 && $ideal < $bands} {
      incr bands -1
    } else {
      incr bands
    }
  }
  set pitch [expr {double($short) / $bands}]
  set keyed {}
  foreach flop $flops {
    set point [lindex $flop 1]
    set band  [expr {min($bands - 1, int(([lindex $point $across] - $base) / $pitch))}]
    set key   [lindex $point $along]
    if {($band + $flip) % 2} {
      set key [expr {-$key}]
    }
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_stitch::is_a {inst pattern} {
  return [expr {$inst ne "" && [string match $pattern [[$inst getMaster] getName]]}]
}

# A point of the core next to a port: its location pulled inside the core
# by 1 um, which detailed placement legalizes
proc scan_stitch::inside {block point} {
  set core   [$block getCoreArea]
  set margin [$block getDbUnitsPerMicron]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# A port buffer, at a point that detailed placement legalizes
proc scan_stitch::add_buffer {block master port point} {
  set name   [string map {[ _ ] ""} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that feeds a chain from its scan_in port, behind the port's buffer,
# which is added when the port has none
proc scan_stitch::input_net {block master port point} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set buffer [scan_stitch::add_buffer $block $master $port $point]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block [$buffer getName]_y]
    [$buffer findITerm Y] connect $output
    return $output
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] > 1 || ![scan_stitch::is_a $buffer BUF*]} {
    error "scan_stitch: $port feeds more than a port buffer"
  }
  return [[$buffer findITerm Y] getNet]
}

# The pin that drives a chain's scan_out port: the input of the port's
# buffer, which is added when the port has none. The tie cell that held the
# port low is removed.
proc scan_stitch::output_sink {block master port point} {
  set net    [[$block findBTerm $port] getNet]
  set driver [scan_stitch::driver $net]
  if {[scan_stitch::is_a $driver TIE*]} {
    odb::dbInst_destroy $driver
    set buffer [scan_stitch::add_buffer $block $master $port $point]
    [$buffer findITerm Y] connect $net
    return [$buffer findITerm A]
  }
  if {![scan_stitch::is_a $driver BUF*]} {
    error "scan_stitch: $port is driven by neither a tie cell nor a buffer"
  }
  set sink  [$driver findITerm A]
  set input [$sink getNet]
  if {$input ne "NULL" && [scan_stitch::is_a [scan_stitch::driver $input] TIE*]} {
    odb::dbInst_destroy [scan_stitch::driver $input]
    $sink disconnect
    if {[llength [$input getITerms]] == 0} {
      odb::dbNet_destroy $input
    }
  }
  return $sink
}

proc scan_stitch::qn_net {block flop} {
  set qn  [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# A plan for the flops of one clock in strips across the given axis (0 for
# strips ordered by x, 1 by y): the summed length from each scan_in port to
# its chain's head and from each tail to its scan_out port, and for each
# chain {scan_in scan_out in_point out_point order}, its head first
proc scan_stitch::plan {block flops ports axis} {
  set flops [lsort -real -index [list 1 $axis] $flops]
  set placed_ports {}
  foreach port_pair $ports {
    lassign $port_pair scan_in scan_out
    set in_point  [scan_stitch::port_location $block $scan_in]
    set out_point [scan_stitch::port_location $block $scan_out]
    set middle    [expr {([lindex $in_point $axis] + [lindex $out_point $axis]) / 2.0}]
    lappend placed_ports [list $middle $scan_in $scan_out $in_point $out_point]
  }
  set count [llength $ports]
  set index 0
  set cost  0
  set chains {}
  foreach port [lsort -real -index 0 $placed_ports] {
    lassign $port middle scan_in scan_out in_point out_point
    set first [expr {$index * [llength $flops] / $count}]
    set last  [expr {($index + 1) * [llength $flops] / $count - 1}]
    incr index

    # The serpentine with the natural band count, then those of each parity
    # in both directions, each run either way: the first whose ends lie
    # nearest the ports is taken
    set best ""
    foreach variant {{"" 0} {0 0} {0 1} {1 0} {1 1}} {
      set order [scan_stitch::serpentine [lrange $flops $first $last] {*}$variant]
      set head [lindex $order 0 1]
      set tail [lindex $order end 1]
      set forward  [expr {[scan_stitch::distance $in_point $head] + [scan_stitch::distance $out_point $tail]}]
      set backward [expr {[scan_stitch::distance $in_point $tail] + [scan_stitch::distance $out_point $head]}]
      if {$backward < $forward} {
        set order [lreverse $order]
      }
      set wires [expr {min($forward, $backward)}]
      if {$best eq "" || $wires < [lindex $best 0]} {
        set best [list $wires $order]
      }
    }
    set cost [expr {$cost + [lindex $best 0]}]
    lappend chains [list $scan_in $scan_out $in_point $out_point [lindex $best 1]]
  }
  return [list $cost $chains]
}

# scan_stitch takes one {scan_in scan_out clock} list of port names for each
# chain, and the buffer cell for the scan ports. The scan flops of each clock
# port are shared out among its chains by location and threaded in a
# serpentine from scan_in to scan_out. SDFH has only QN, so every flop inverts
# the shifted data.
proc scan_stitch {chains buffer} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Scan flops by clock port
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [scan_stitch::clock_port $inst] [list $inst [scan_stitch::centre $inst]]
    }
  }
  set chain_clocks {}
  foreach chain $chains {
    lappend chain_clocks [lindex $chain 2]
  }
  dict for {clock flops} $by_clock {
    if {$clock ni $chain_clocks} {
      error "scan_stitch: [llength $flops] scan flops on $clock and no chain for it"
    }
  }

  foreach clock [lsort -unique $chain_clocks] {
    set ports {}
    foreach chain $chains {
      if {[lindex $chain 2] eq $clock} {
        lappend ports [lrange $chain 0 1]
      }
    }
    set flops {}
    if {[dict exists $by_clock $clock]} {
      set flops [dict get $by_clock $clock]
    }
    if {[llength $flops] < [llength $ports]} {
      error "scan_stitch: [llength $flops] scan flops on $clock for [llength $ports] chains"
    }

    # Equal shares in strips along one side of the flops' box, given to the
    # chains in the order of their ports along the same side. Both sides are
    # tried, and the one with the shorter wires from the ports to the chains'
    # ends is taken: with every scan port on one edge, strips parallel to that
    # edge leave the farthest chain's head across the whole box from its port
    # (140 um in the drain engine, 94.5 ps on its scan_in[0] at the slow
    # corner), where strips across it start every chain at the edge.
    set plans {}
    foreach axis {0 1} {
      lappend plans [scan_stitch::plan $block $flops $ports $axis]
    }
    set xs {}
    set ys {}
    foreach flop $flops {
      lappend xs [lindex $flop 1 0]
      lappend ys [lindex $flop 1 1]
    }
    set longer [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set other [expr {1 - $longer}]
    set pick  [expr {[lindex $plans $other 0] < [lindex $plans $longer 0] ? $other : $longer}]
    puts [format "SCAN %s: port wires %.1f um in strips by x, %.1f um by y; strips by %s" $clock \
      [expr {double([lindex $plans 0 0]) / $dbu}] [expr {double([lindex $plans 1 0]) / $dbu}] \
      [lindex {x y} $pick]]
    foreach chain_plan [lindex $plans $pick 1] {
      lassign $chain_plan scan_in scan_out in_point out_point order
      set head [lindex $order 0 1]
      set tail [lindex $order end 1]

      # Thread the chain
      # The port buffers stand at the ports, so that the long wires to the
      # chain's ends are driven by cells, which repair buffers, and not by the
      # ports, which it doesn't
      set net    [scan_stitch::input_net $block $buffer $scan_in [scan_stitch::inside $block $in_point]]
      set length 0
      set from   $in_point
      foreach flop $order {
        lassign $flop inst point
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set net    [scan_stitch::qn_net $block $inst]
        set length [expr {$length + [scan_stitch::distance $from $point]}]
        set from   $point
      }
      set sink [scan_stitch::output_sink $block $buffer $scan_out [scan_stitch::inside $block $out_point]]
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $net
      set length [expr {$length + [scan_stitch::distance $from $out_point]}]
      puts [format "SCAN chain %-12s %-13s %-10s %6d flops %9.1f um, head %5.1f um and tail %5.1f um from the ports" \
        $scan_in $scan_out $clock [llength $order] [expr {double($length) / $dbu}] \
        [expr {double([scan_stitch::distance $in_point $head]) / $dbu}] \
        [expr {double([scan_stitch::distance $out_point $tail]) / $dbu}]]
    }
  }
  scan_stitch::check $chains
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Walk every chain from its port buffer to the buffer of its scan_out port,
# and account for every scan flop once.
proc scan_stitch::check {chains} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set seen [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    set loads [[[$block findBTerm $scan_in] getNet] getITerms]
    set net   [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set count 0
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $seen [$next getName]]} {
        error "scan_stitch: [$next getName] is on two chains or a loop"
      }
      dict set seen [$next getName] $scan_in
      incr count
      set net [[$next findITerm QN] getNet]
    }
    set port_buffer [scan_stitch::driver [[$block findBTerm $scan_out] getNet]]
    if {![scan_stitch::is_a $port_buffer BUF*] || [[$port_buffer findITerm A] getNet] ne $net} {
      error "scan_stitch: the chain from $scan_in does not reach $scan_out"
    }
    if {$count == 0} {
      error "scan_stitch: the chain from $scan_in holds no flop"
    }
  }
  if {[dict size $seen] != $total} {
    error "scan_stitch: [dict size $seen] of $total scan flops are on a chain"
  }
}
