# Nominal wire values, fitted to sign-off's slow extraction of the routed
# partition (its 21,783 signal nets, run rel-11) and divided by 1.12. The
# top's values read these nets about 20% heavy, because Metal4 and Metal5
# are less crowded here than in the bus channel. Metal1 carries no routing
# and keeps the top's value.
set_layer_rc -layer Metal1 -resistance 0.69E-03 -capacitance 1.85E-04
set_layer_rc -layer Metal2 -resistance 0.44E-03 -capacitance 1.90E-04
set_layer_rc -layer Metal3 -resistance 0.44E-03 -capacitance 1.80E-04
set_layer_rc -layer Metal4 -resistance 0.44E-03 -capacitance 1.56E-04
set_layer_rc -layer Metal5 -resistance 0.44E-03 -capacitance 1.36E-04
set_wire_rc -signal -resistance 1.3E-03 -capacitance 1.65E-04
set_wire_rc -clock -resistance 0.5E-03 -capacitance 1.25E-04

# the kit's cut resistance, as sign-off extracts it
set_layer_rc -via Via1 -resistance 20.0E-03
set_layer_rc -via Via2 -resistance 20.0E-03
set_layer_rc -via Via3 -resistance 20.0E-03
set_layer_rc -via Via4 -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
