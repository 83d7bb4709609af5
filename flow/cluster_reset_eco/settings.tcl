# The core reset's metal-only ECO (runs/reset-eco.rst has the plan that chose these).
# The net of the reset path that is routed again: the 241 um climb of the middle channel.
# The two long runs after it, along the spine, keep their wiring: with the rule they fell
# onto M2 for 67 um in a trial, because the load bus fills every other M4 and M6 track there.
set reset_nets {net960}
set reset_port rst_n
set reset_sync_pin {u_core_reset.u_sync.stage1$_DFF_P_/D}

# Four times the spacing on M4 to M7 keeps every other wire two free tracks away on each
# side: on M6 and M7 (64 nm pitch) a 32 nm wire with 128 nm of spacing leaves its
# neighbours at three pitches, and so does a 24 nm one with 96 nm on M4 and M5 (48 nm
# pitch). The width stays the layer's own: the router keeps a wider wire only as a taper of
# the least width, without the rule's spacing, where the cuts under it would have to be as
# wide. M2 and M3, where the wires enter the cells' pins, keep their own spacing too.
set reset_rule reset_quiet
set reset_rule_spacing {M4:M7 *4}

# The named nets are routed on M6 and M7, the layers of least resistance below the grid,
# as the climb was; wire into the pins lies below.
set reset_layers M6-M7

# The global route is kept out of the middle channel between these two engines, from
# their lower to their upper edge, and the keep-out is lifted before detailed routing,
# where it would short the channel's held wires. Guides through the channel led the
# detailed router onto 65 um of M3 over the channel's cells in a trial; from guides over the
# engine it found M7 tracks of the channel with two free tracks on each side for the whole
# climb.
set reset_channel {u_engine1 u_engine2}
set reset_channel_layers {M2 M3 M4 M5 M6 M7}
