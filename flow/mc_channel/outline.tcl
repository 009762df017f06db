# OUTLINE
# The partition keeps a frozen outline, 65.502 x 146.610 um with its 0.54 um
# margin (core 64.422 x 145.530 um, 58% of the scan netlist's cells and port
# buffers), which the top's floorplan is drawn from. Drawn from its cell area
# on every run instead, a change of 44 cells moved it, and the top with it.
initialize_floorplan -site [setting PLACE_SITE] -rows [setting FROZEN_CORE_ROWS] -sites [setting FROZEN_CORE_SITES] \
  -core_space [setting CORE_MARGIN]
