# setup repair on placement's wire estimates
# The clocks are still ideal here, so this takes the long logic paths down before the tree is built, and the
# repair after the tree is left with the skew and the wires that placement cannot see.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_pin_swap
report_worst_slack -max -digits 3
