# wire parasitics of the top's estimates
# on the routed top, extraction gives the signal nets longer than 150 um (3,025 of them) a median of 1.25
# times the wire capacitance that the platform's estimate gives them, and up to 1.4 times on the longest.
# A top whose repair met 6.666 ns at global route then missed it by 0.57 ns once extracted, on two long
# nets of the statistics bank's MBIST compare. The setup repair after the tree and the routing stage's
# estimates take the platform's resistances with 1.25 times its signal capacitances; clock wires keep
# the platform's figures, which the tree was built with.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 2.11401E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.28540E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.08068E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.07179E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.16340E-04
