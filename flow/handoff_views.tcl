# -----------------------------------------------------------------------------
# handoff_views.tcl : timing view and abstract of the tile
# -----------------------------------------------------------------------------
# One session a corner, as flow/9_views.tcl does for the partitions, because
# with several corners loaded every view gets the slow corner's clock to
# output. The slow session also writes the abstract. Files are written as
# NAME.part, which make renames once the session's log has passed.
set level   $::env(LEVEL)
set corner  $::env(VIEW_CORNER)
set odb     $::env(VIEW_ODB)
set spef    $::env(VIEW_SPEF)
set out_dir $::env(VIEW_OUT)
set_thread_count $::env(HANDOFF_THREADS)

proc fail {message} {
  puts "HANDOFF-ERROR $message"
  exit 1
}

foreach file [concat $odb $spef $::env(VIEW_LIBS) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

read_db $odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Constraints without port drivers, which the model would add to every arc,
# between two reads of the parasitics. The output loads are removed before
# the second read, as in flow/9_views.tcl, so that the model's tables carry
# no offset from the SDC's load.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_spef $spef
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_load 0 [all_outputs]
read_spef $spef

puts [format "HANDOFF view %s %s: WNS %.1f ps  hold %.1f ps" $level $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib.part
puts "HANDOFF wrote $out_dir/${level}_$corner.lib.part"

# Abstract
# The obstructions cover every layer that the routing occupies, as in the
# partitions' abstracts. The supply pins come from the block's VDD and VSS
# terminals, which the power grid stage gives their top stripes.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set terminal [$block findBTerm $net]
    if {$terminal eq "NULL" || ![llength [$terminal getBPins]]} {
      fail "no $net terminal with pins in $odb, so the abstract would have no $net pin"
    }
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef.part
  puts "HANDOFF wrote $out_dir/$level.lef.part"
}

puts "HANDOFF done"
