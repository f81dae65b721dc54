# -----------------------------------------------------------------------------
# 6_groute_top.tcl : global route stage of a top with partitions
# -----------------------------------------------------------------------------
# Runs flow/6_groute.tcl with two changes to its timing repair, made here by
# wrapping repair_timing so that the partitions' global route stages, which
# run flow/6_groute.tcl alone, are left as they are.
#
# 1. Setup repair uses no delay cell. flow/6_groute.tcl sets the HB* delay
#    cells dont_use around its setup repair, yet on the tile that repair
#    swapped two BUFx2 hold buffers to HB2xp67 and made one new HB2xp67
#    rebuffer on the path from acc2_valid to port 2's clock gate, and the
#    stage read -94.9 ps after it. Every cell that the setup repair leaves as
#    a delay cell and that was none before it is given its former master back
#    (a new cell becomes a BUFx2), and setup is reported again.
#
# 2. Hold repair keeps the setup margin of the stage's setup repair
#    (GRT_SETUP_MARGIN_PS) rather than none: a hold buffer may then take a
#    path's setup slack down to that margin only, which leaves room for the
#    drift of legalization and the incremental global route that follow.
# -----------------------------------------------------------------------------

rename repair_timing grt_repair_timing

proc grt_delay_cell {master} {
  return [string match HB* $master]
}

proc repair_timing {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    if {[lsearch -exact $args -setup_margin] >= 0} {
      fail "repair_timing -hold already has a setup margin: $args"
    }
    puts "GRT hold repair keeps $::env(GRT_SETUP_MARGIN_PS) ps of setup slack"
    return [grt_repair_timing {*}$args -setup_margin $::env(GRT_SETUP_MARGIN_PS)]
  }
  if {[lsearch -exact $args -setup] < 0} {
    return [grt_repair_timing {*}$args]
  }
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set result [grt_repair_timing {*}$args]
  set taken_back 0
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![grt_delay_cell $master]} {
      continue
    }
    if {[dict exists $masters $name]} {
      set former [dict get $masters $name]
      if {[grt_delay_cell $former]} {
        continue
      }
    } else {
      set former $::env(CTS_DELAY_BUFFER)
    }
    set cells [get_lib_cells */$former]
    if {[llength $cells] == 0} {
      fail "no library cell $former to put back in place of $name ($master)"
    }
    replace_cell $name [lindex $cells 0]
    puts "GRT setup repair made $name a $master; it is a $former again"
    incr taken_back
  }
  puts "GRT delay cells taken back out of the setup repair: $taken_back"
  report_slack "setup repair without delay cells"
  return $result
}

source $::env(FLOW_DIR)/6_groute.tcl
