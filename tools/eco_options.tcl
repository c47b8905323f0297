# Router options of the ECO repairs

# Pad only the ends that miss the hold margin. Otherwise the router also pads the ends that meet it
# narrowly, for coupling and variation, up to 0.6% of the cell area: a trial round at a 0.12 ns margin
# took 1,659 hold buffers for 109 ends that way and 73 with this option.
set eco_hold_repair_options {-hold_missed_only}
