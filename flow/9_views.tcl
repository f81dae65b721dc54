# -----------------------------------------------------------------------------
# 9_views.tcl : abstract and timing view of a partition at one corner
# -----------------------------------------------------------------------------
set level    $::env(LEVEL)
set out_dir  $::env(LEVEL_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $out_dir/views
file mkdir $view_dir
set_thread_count $::env(ROUTE_THREADS)

read_db $out_dir/6_final.odb
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

# The constraints are read without port drivers, because the timing model
# would add the clock port's driver to every arc. Scan enable is held low,
# as in the functional mode. The parasitics are read on both sides of the
# constraints, so that the output loads are timed right.
read_spef $out_dir/6_final.spef
set ::views_without_drivers 1
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $out_dir/6_final.spef

puts [format "VIEWS %s: WNS %.1f ps  hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
