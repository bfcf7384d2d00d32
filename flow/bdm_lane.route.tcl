# fill before detailed routing
# plain fill only, because the decap cells break M1.b. Filled rows route clean, while fill put in
# after the router can land against its wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
