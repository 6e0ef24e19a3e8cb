# ===========================================================================
# pre_final_report.tcl  Resistance of M8 and M9 for the drop analysis
# ===========================================================================

# The platform gives the top straps no resistance, which stops the final
# report's drop analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
