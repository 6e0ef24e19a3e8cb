# ===========================================================================
# cla_top_skew.sdc  Functional constraints of the top with scan_en free
# ===========================================================================

# The top's clock skew stage judges hold on these: with scan_en free, as in
# the layout flow, the shift paths between the flops are timed as well, so
# that a swap that delays a register's clock cannot open a hold miss on the
# scan path into it unseen.
set ::env(SCAN_CONTROLS_FREE) 1
source [file join [file dirname [file normalize [info script]]] cla_top.sdc]
