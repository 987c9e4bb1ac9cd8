# ==============================================================
# final_report.tcl
# Supply straps' resistance ahead of the final report
# ==============================================================

# The platform gives M8 and M9 no resistance, and the final report's
# drop analysis stops on the mesh there (PSM-0021). The values are the
# sheet resistances of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
