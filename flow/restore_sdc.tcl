# Constraints as written, in place of the floorplan's copy

# The floorplan makes every flop anew for scan, and the timer then drops the
# new flops' pins from the exceptions that named them, so the copy that it
# writes bounds whole clocks. Every later step reads this file instead.
file copy -force $::env(LEVEL_SDC) $::env(RESULTS_DIR)/2_1_floorplan.sdc
