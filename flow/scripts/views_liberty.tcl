set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# TIMING MODEL
# One corner a session, because with several corners loaded the fast model gets the slow clock-to-output. The
# constraints are the functional ones as written after the tree, without set_driving_cell, because the model counts
# the clock port's driver into every arc (0.30 ns more insertion on core_clk at slow).
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name ah_transform_$corner $::env(VIEWS_OUT)/ah_transform.$corner.lib
