# ECO settings

# Liberty's fanout limit, which the ECO keeps on the nets it changes
export ECO_MAX_FANOUT = 8
export ECO_FANOUT_BUFFER = sg13g2_buf_2

# The routed repair runs where the change leaves less setup slack than this.
# The route stage reads the base's worst path 0.05 ns below the sign-off's,
# so this keeps the changed paths some 0.3 ns in hand.
export ECO_SETUP_MARGIN = 0.25

# A new flop further than this (um) from the driver of the clock leaf it
# takes moves beside that driver. Release 1.2's ECO kept every new flop where
# the take-on put it (0).
ECO_LEAF_REACH_1.2 = 0
ECO_LEAF_REACH_1.3 = 50
export ECO_LEAF_REACH = $(ECO_LEAF_REACH_$(ECO_RELEASE))

# New flops that may share one clock leaf (0: no bound, as in release 1.2's
# ECO)
ECO_LEAF_NEW_SINKS_1.2 = 0
ECO_LEAF_NEW_SINKS_1.3 = 3
export ECO_LEAF_NEW_SINKS = $(ECO_LEAF_NEW_SINKS_$(ECO_RELEASE))
