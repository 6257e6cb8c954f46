# Resistance of M8 and M9, which the platform leaves at zero

# Set the extraction rules' values, without which the drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
