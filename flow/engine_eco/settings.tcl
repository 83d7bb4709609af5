# Ends of the new logic are padded to this hold slack, and ends that meet it stay as
# signed off.
set eco_hold_margin 3

# sites left free on each side of a new cell
set eco_padding 2
