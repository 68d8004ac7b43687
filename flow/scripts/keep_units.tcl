# UNITS KEPT AS MODULES
# Elaboration gives every instance a module of its own, named after the module and the instance path, so the
# patterns take in each engine. Synthesis flattens everything else, the parser into mask and align among it.
foreach unit {ah_icv_engine ah_mask_align ah_splice ah_dispatch ah_input_stage} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
tee -o $::env(REPORTS_DIR)/kept_units.txt select -list-mod A:keep_hierarchy=1

# REGISTER ARRAYS
# Unpacked register arrays (window_q and the ICV words of mask and align) are mapped to flops here, one word per RTL
# index. Left to the memory passes of synthesis, words written at fixed indices are joined into wider ones and each
# flop is named after the joined word (window_q[0][128] holds bit 0 of window_q[1]), which breaks the pairing of the
# netlist with the RTL by name.
memory_collect
memory_map
