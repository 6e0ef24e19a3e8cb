# ===========================================================================
# touch_shift.sdc  Shift mode of the partition for the hold round
# ===========================================================================

source sdc/cla_part_shift.sdc

# The layout tool's extraction read the worst shift hold end 3.7 ps better
# than sign-off did (run C28), so the round repairs against 5 ps more
# uncertainty than the mode's own
set_clock_uncertainty -hold 13 [get_clocks clk]
