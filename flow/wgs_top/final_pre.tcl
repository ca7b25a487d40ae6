# M8 AND M9
# The platform gives the top's power layers no resistance, which stops the flow's drop analysis
# (PSM-0021). They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
