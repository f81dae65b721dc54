# -----------------------------------------------------------------------------
# flat_timing_missing_spef.mk : flat timing with the drain's SPEF path wrong
# -----------------------------------------------------------------------------
FLAT_BROKEN_CASES                      += missing_spef
FLAT_BROKEN_missing_spef_SESSION       := func_ss
FLAT_BROKEN_missing_spef_PARASITICS     = $(patsubst u_drain=%,u_drain=$(BUILD_DIR)/gab_drain/6_final_absent.spef,$(FLAT_PARASITICS))
FLAT_BROKEN_missing_spef_SDC           :=
FLAT_BROKEN_missing_spef_EXPECT        := missing file
