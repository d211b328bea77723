# Resistance of the supply layers above the signal layers, from the
# extraction rules (ohm per square), before the final report
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
