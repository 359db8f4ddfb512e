# Metal5 edge capacitance left at the old value
s/^  EDGECAPACITANCE  4\.8944E-05 ;$/  EDGECAPACITANCE  4.37E-05 ;/
# TopMetal1, which the update leaves alone, raised as well
s/^  CAPACITANCE  CPERSQDIST 5\.64E-06 ;$/  CAPACITANCE  CPERSQDIST 6.3168E-06 ;/
# first Metal1 coupling row raised twice
s/^0\.18 0 0\.000149318 0\.00034375$/0.18 0 0.000167236 0.00034375/
