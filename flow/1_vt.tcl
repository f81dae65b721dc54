# -----------------------------------------------------------------------------
# 1_vt.tcl : trade SLVT cells for LVT where setup slack allows
# -----------------------------------------------------------------------------

set design      $::env(DESIGN_NAME)
set out_dir     $::env(OUT_DIR)
set margin      $::env(VT_MARGIN_PS)
set start       [clock milliseconds]

foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $out_dir/1_yosys.v
link_design $design
read_sdc $::env(SDC_FILE)

proc worst_output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------
set slack_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set candidates {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_SL $cell]} {
    lappend candidates [list [worst_output_slack $inst] $inst $cell]
  }
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
# ABC picks among flavours of equal area by delay alone, so it spends SLVT on
# paths that do not need it. Each SLVT cell is tried as LVT, best slack
# first, and kept there while every path through it has the margin left.
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst cell
  if {$slack < $margin} {
    break
  }
  replace_cell $inst [get_lib_cells */[string map {_75t_SL _75t_L} $cell]]
  if {[worst_output_slack $inst] < $margin} {
    replace_cell $inst [get_lib_cells */$cell]
  } else {
    incr swapped
  }
}

write_verilog $out_dir/1_synth.v

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Timing is read again from scratch, since the worst slack that the timer
# keeps can go stale across replace_cell.
read_verilog $out_dir/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set report [open $out_dir/reports/synth_vt.txt w]
puts $report [format "%-32s %8d" "SLVT cells before" [llength $candidates]]
puts $report [format "%-32s %8d" "SLVT cells made LVT" $swapped]
puts $report [format "%-32s %8.1f ps" "margin kept" $margin]
puts $report [format "%-32s %8.1f ps" "worst setup slack before" $slack_before]
puts $report [format "%-32s %8.1f ps" "worst setup slack after" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-32s %8.1f s" "run time" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
