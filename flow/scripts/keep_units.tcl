# UNITS KEPT AS MODULES
# Elaboration gives every instance a module of its own, named after the module and the instance path, so the
# patterns take in each engine. Synthesis flattens everything else, the parser into mask and align among it.
foreach unit {ah_icv_engine ah_mask_align ah_splice ah_dispatch ah_input_stage} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
tee -o $::env(REPORTS_DIR)/kept_units.txt select -list-mod A:keep_hierarchy=1
