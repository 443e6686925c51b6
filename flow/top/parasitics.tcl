# Wire parasitics of the top's estimates, fitted to the extracted parasitics of its first routed build

# Layers, for global-route parasitics
# The platform's figures are a fit for small blocks. Against the extraction rules on the top's 47,543 routed nets, M5 and
# M7 carry 30 to 40% more capacitance and M2 a third less resistance. R is the median of the nets routed over 90% on one
# layer, C a least-squares fit over every net longer than 20 um.
set_layer_rc -layer M2 -resistance 3.12E-02 -capacitance 1.70E-01
set_layer_rc -layer M3 -resistance 3.45E-02 -capacitance 1.97E-01
set_layer_rc -layer M4 -resistance 1.97E-02 -capacitance 1.84E-01
set_layer_rc -layer M5 -resistance 2.29E-02 -capacitance 2.24E-01
set_layer_rc -layer M6 -resistance 1.37E-02 -capacitance 1.93E-01
set_layer_rc -layer M7 -resistance 1.44E-02 -capacitance 2.10E-01

# Placement estimates
# Signal wire is the mix of layers that the top routes (M2 18%, M3 29%, M4 20%, M5 17%, M6 7%, M7 9%). The clock gets
# the platform's M5: most clock wire is leaf wire on M2 and M3, and the rest runs on M4 and M5. Taken as M7, the
# estimate put the registers' clock 43 ps early on average and 97 ps at worst, which moved the zones apart by up to
# 80 ps once extracted. With M5 they came within 9 ps (one standard deviation) of the extracted arrival.
set_wire_rc -signal -resistance 2.57E-02 -capacitance 1.95E-01
set_wire_rc -clock -resistance 1.93E-02 -capacitance 1.72E-01
