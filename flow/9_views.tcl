# -----------------------------------------------------------------------------
# 9_views.tcl : abstract and timing view of a partition at one corner
# -----------------------------------------------------------------------------
# VIEW_STAGE=final (the default) writes the views from the routed database
# with its extracted parasitics. VIEW_STAGE=cts writes early views from the
# clock tree database with placement-estimated parasitics into views_early/,
# so that the top can be placed while a partition is still being routed.
# VIEW_STAGE=groute writes timing views from the global route database with
# parasitics estimated on the global routes into views_groute/, after the
# partition's own repair on them, for the top's clock tree and global route
# stages. The top's ECO stage, final stage and sign-off read the final views
# in views/.
set level    $::env(LEVEL)
set out_dir  $::env(LEVEL_DIR)
set corner   $::env(VIEW_CORNER)
set stage    [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
if {$stage ni {final cts groute}} {
  puts "Error: VIEW_STAGE is none of final, cts and groute: $stage"
  exit 1
}
set view_dir $out_dir/[dict get {final views cts views_early groute views_groute} $stage]
file mkdir $view_dir
set_thread_count $::env(ROUTE_THREADS)

read_db $out_dir/[dict get {final 6_final.odb cts 5_cts.odb groute 6_groute.odb} $stage]
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

# The constraints are read without port drivers, because the timing model
# would add the clock port's driver to every arc. Scan enable is held low,
# as in the functional mode. The parasitics are read on both sides of the
# constraints, so that the output loads are timed right.
set ::views_without_drivers 1
set ::clock_tree_built 1
if {$stage eq "final"} {
  read_spef $out_dir/6_final.spef
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  # The model subtracts its output driver's delay at the pin's own wire load
  # but keeps the arrival timed with the SDC's load, which OpenSTA takes into
  # the parasitics read after it. That load is removed before the second read
  # so that both sides use the same load and the tables carry no offset.
  set_load 0 [all_outputs]
  read_spef $out_dir/6_final.spef
} elseif {$stage eq "groute"} {
  if {![grt::have_routes]} {
    puts "Error: $out_dir/6_groute.odb holds no global routes"
    exit 1
  }
  source $::env(RC_TCL)
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  estimate_parasitics -global_routing
} else {
  # As in the clock tree stage: the tree's wires estimated on M5.
  source $::env(RC_TCL)
  set_wire_rc -clock -layer M5
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  estimate_parasitics -placement
}

puts [format "VIEWS %s %s: WNS %.1f ps  hold %.1f ps" $stage $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# The abstract is the same at every corner, so the slow session writes it;
# the global route views serve timing only and come without one.
# A routed partition occupies every layer up to its top routing layer, so
# both the early and the final abstract get an obstruction over the die on
# each of them (not saved). The routed shapes alone gave a bounding box that
# depends on the router (the drain engine's began 0.529 um from its west
# edge, where the core begins at 1.08 um), and the top must be routed with
# exactly the abstract that sign-off reads.
if {$corner eq "slow" && $stage ne "groute"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_layer [[ord::get_db_tech] findLayer $::env(ROUTE_TOP_LAYER)]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {$layer eq $top_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
