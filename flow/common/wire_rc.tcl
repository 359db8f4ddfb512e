# Nominal wire values, fitted to sign-off's extraction of the routed top
# (nets over 150 um, run rel-1). The platform's values give Metal5 less than
# half its capacitance in the bus channel, three times the wire resistance
# and a tenth of the kit's via resistance.
set_layer_rc -layer Metal1 -resistance 0.69E-03 -capacitance 1.85E-04
set_layer_rc -layer Metal2 -resistance 0.44E-03 -capacitance 1.85E-04
set_layer_rc -layer Metal3 -resistance 0.44E-03 -capacitance 1.94E-04
set_layer_rc -layer Metal4 -resistance 0.44E-03 -capacitance 1.85E-04
set_layer_rc -layer Metal5 -resistance 0.44E-03 -capacitance 2.03E-04
set_layer_rc -layer TopMetal1 -resistance 0.011E-03 -capacitance 1.48E-04
set_wire_rc -signal -resistance 1.0E-03 -capacitance 2.30E-04
set_wire_rc -clock -resistance 0.5E-03 -capacitance 1.25E-04

# the kit's cut resistance, as sign-off extracts it
set_layer_rc -via Via1 -resistance 20.0E-03
set_layer_rc -via Via2 -resistance 20.0E-03
set_layer_rc -via Via3 -resistance 20.0E-03
set_layer_rc -via Via4 -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
