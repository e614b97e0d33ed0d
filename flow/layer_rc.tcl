# Layer RC fitted by scripts/fit_layer_rc.py to the extraction of build/ampdu_aggregator/results/asap7/ampdu_aggregator/base/6_final.odb
# 10624 routed nets over 20 um, values in kohm/um and fF/um
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10  ;# platform value, 0.00% of the wire
set_layer_rc -layer M2 -resistance 3.15175e-02 -capacitance 9.63931e-02
set_layer_rc -layer M3 -resistance 4.06605e-02 -capacitance 1.58003e-01
set_layer_rc -layer M4 -resistance 2.10814e-02 -capacitance 1.87646e-01
set_layer_rc -layer M5 -resistance 1.88068e-02 -capacitance 1.29514e-01
set_layer_rc -layer M6 -resistance 1.16990e-02 -capacitance 1.57412e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01  ;# platform value, 0.38% of the wire

# the rest as the platform has it
set_layer_rc -via V1 -resistance 1.72000e-02
set_layer_rc -via V2 -resistance 1.72000e-02
set_layer_rc -via V3 -resistance 1.72000e-02
set_layer_rc -via V4 -resistance 1.18000e-02
set_layer_rc -via V5 -resistance 1.18000e-02
set_layer_rc -via V6 -resistance 8.20000e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03

set_wire_rc -signal -resistance 2.65071e-02 -capacitance 1.48426e-01
set_wire_rc -clock -resistance 2.75110e-02 -capacitance 1.47832e-01
