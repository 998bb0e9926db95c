# ----------------------------------------------------------------------------
# layer_rc.tcl    Resistance of the power-only layers M8 and M9
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# a mesh on them; these are the extraction rules' figures.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
