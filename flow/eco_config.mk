# ECO settings

# Liberty's fanout limit, which the ECO keeps on the nets it changes
export ECO_MAX_FANOUT = 8
export ECO_FANOUT_BUFFER = sg13g2_buf_2

# The routed repair runs where the change leaves less setup slack than this.
# The route stage reads the base's worst path 0.05 ns below the sign-off's,
# so this keeps the changed paths some 0.3 ns in hand.
export ECO_SETUP_MARGIN = 0.25
