# Final report preparation

# Give the top straps a resistance
# The platform gives M8 and M9 none, which stops the report's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
