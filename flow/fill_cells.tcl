# row fill before detailed routing
# decap cells take every gap of four sites or more and plain fill the rest. Their Activ and Metal1 lift
# both layers' density over the kit's minimum, which plain fill cells leave short. Placed ahead of the
# router they route clean, while cells put in after it can land against its wires (Metal1 spacing).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
