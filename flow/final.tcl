# ============================================================================
# final.tcl  Chip grid layer resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there. The values are the extraction
# rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
