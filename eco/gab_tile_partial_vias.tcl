# -----------------------------------------------------------------------------
# gab_tile_partial_vias.tcl : take the grid's partial via out of a built tile
# -----------------------------------------------------------------------------
# Sign-off's rule deck found seven V7 cuts reaching 8 nm below an M8 strap
# (V7.AUX.1) on the tile rebuilt from its power grid. flow/3_pdn_top.tcl now
# removes such vias when it builds the grid (flow/pdn_vias.tcl); this script
# does the same on the ECO stage's database of a tile whose grid came before
# that, so that the final stage writes the GDS without them:
#
#   openroad -no_init -no_splash -exit eco/gab_tile_partial_vias.tcl
source flow/pdn_vias.tcl
read_db build/gab_tile/7_eco.odb
set removed [remove_partial_vias [ord::get_db_block]]
puts "ECO removed $removed partial vias"
write_db build/gab_tile/7_eco.odb
