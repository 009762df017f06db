# CLOCK TREES
# The clk_mc trunk is built by flow/aisne_mc/clock.tcl; the builder makes the
# branch to the top's own registers and the clk_fab tree. The partition's
# registers see the clock 185 ps after its pin (the middle of 164 to 207 ps
# at SS in its routed layout), and the branch is delayed to match.
TRUNK_BUFFER        := BUFx12f_ASAP7_75t_L
CLOCK_PORT_BUFFER   := BUFx4_ASAP7_75t_SL
REGIONAL_GATE_CELL  := ICGx4_ASAP7_75t_L
GATE_TREE_MIN_SINKS := 16
SMALL_GATE_LEVELS_UP := 0
BRANCH_DELAY_BUFFER := BUFx2_ASAP7_75t_L
BRANCH_DELAY_STEP   := 15
PARTITION_LATENCY   := 185
CTS_BUFFERS         := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER     := BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW        := 40
CTS_WIRE_LAYER      := M5
HOLD_MARGIN         := 5
export TRUNK_BUFFER CLOCK_PORT_BUFFER BRANCH_DELAY_BUFFER BRANCH_DELAY_STEP PARTITION_LATENCY REGIONAL_GATE_CELL GATE_TREE_MIN_SINKS \
  SMALL_GATE_LEVELS_UP

# ROUTING
# Detailed routing starts within about 4% of the clk_fab period; what is
# left goes to the ECO stage on the routed database.
CLOCK_ROUTING_LAYERS   := M4-M7
ROUTE_LAYER_ADJUSTMENT := 0.25
# With the clk_fab pin's buffer in the clock tree, the fabric inputs miss
# hold by up to 23 ps at global route, the worst at the register files'
# write data (a 50 ps hold time behind a clock 56 ps later than the ports'
# reference), in rows that hold repair finds packed; the ECO's func round
# mends them near the pins.
ROUTE_SETUP_FLOOR      := -40
ROUTE_HOLD_FLOOR       := -30

# FINISH
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ECO
# The scan stage builds the scan_mode tree, the scan_mode pin's buffer and
# the repeaters of both scan trees, and the clock stage the clock pins'
# buffers, so the routed and filled top gets only what the flow's func
# repair does not see: delay buffers at the shift-mode hold endpoints (the
# scan inputs into the partitions), and in two later rounds drivers sized up
# where their loads see over 224 ps of slew on extracted wires, where
# sign-off's own extraction reads up to half again as much against its
# 320 ps. The last round reads the func constraints, so its delay buffers
# also mend the inputs' func hold.
ECO_TREE_PORTS       :=
ECO_TREE_FANOUT      := 8
ECO_TREE_BUFFER      := BUFx4_ASAP7_75t_R
ECO_PORT_BUFFERS     :=
ECO_PORT_BUFFER_CELL := BUFx4_ASAP7_75t_SL
ECO_HOLD_BUFFER      := BUFx2_ASAP7_75t_L
# Sign-off's extraction read a clk_fab input port's hold 6 ps below this
# stage's own, so the ECO repairs hold to 12 ps.
ECO_HOLD_MARGIN      := 12
# On the routed top the AHB-Lite read paths missed setup by up to 42 ps in
# sign-off through delay buffers with 45 to 60 ps of hold to spare (build T
# of release 1.1), where sign-off read setup 10 ps below this stage. The func
# round takes such buffers out of the worst paths of endpoints under 20 ps of
# setup slack, where hold keeps its margin with 3 ps for the rejoined wire.
ECO_SETUP_MARGIN       := 20
ECO_RECOVERY_ALLOWANCE := 3
# The flow repairs hold to 5 ps and the ECO to 12 ps, so every shift-mode
# scan input between the two comes to the ECO: 2,751 on the routed top of
# run top-29, nearly all of them between 0 and 12 ps.
ECO_HOLD_LIMIT       := 3000
ECO_SLEW_TARGET      := 224
ECO_DRIVE_PORTS      :=
ECO_DRIVE_CELL       := BUFx16f_ASAP7_75t_SL
ECO_REPEAT_PORTS     :=
ECO_REPEAT_DISTANCE  := 100
ECO_REPEAT_BUFFER    := BUFx8_ASAP7_75t_R

# LAST STAGE
FINAL_STAGE := $(TOP_FINAL_STAGE)

# GDS
# The partitions come from their own GDS. The register files have no layout
# in the kit, so their cells stay empty, as in the abstract they stand for.
EXTRA_GDS       := $(BUILD)/mc_channel/8_final.gds
GDS_ALLOW_EMPTY := fakeregfile_64x64
