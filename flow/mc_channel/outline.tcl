# OUTLINE
# The partition keeps the outline frozen at RTL freeze, 64.908 x 145.260 um
# with its 0.54 um margin, which the top's floorplan and the die-area goal
# are drawn from. Drawn from its cell area instead, a change of 44 cells
# moved it to 64.8 x 145.53 um.
initialize_floorplan -site [setting PLACE_SITE] -rows [setting FROZEN_CORE_ROWS] -sites [setting FROZEN_CORE_SITES] \
  -core_space [setting CORE_MARGIN]
