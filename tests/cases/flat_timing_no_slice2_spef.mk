# -----------------------------------------------------------------------------
# flat_timing_no_slice2_spef.mk : flat timing without the parasitics of u_slice2
# -----------------------------------------------------------------------------
FLAT_BROKEN_CASES                      += no_slice2_spef
FLAT_BROKEN_no_slice2_spef_SESSION     := func_ss
FLAT_BROKEN_no_slice2_spef_PARASITICS   = $(filter-out u_slice2=%,$(FLAT_PARASITICS))
FLAT_BROKEN_no_slice2_spef_SDC         :=
FLAT_BROKEN_no_slice2_spef_EXPECT      := unannotated drivers
