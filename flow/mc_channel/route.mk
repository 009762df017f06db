# CLOCK TREE
# The partition's tree gets about 200 ps of insertion and 60 ps of skew. The
# builder is held to 40 ps so that routing has the rest.
CTS_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_MAX_SKEW    := 40
CTS_WIRE_LAYER  := M5
HOLD_MARGIN     := 5
# Timing repair keeps every buffer. With the write data's early bound, setup
# repair took out the port buffer of wbuf_rd_data[193], which sign-off's
# port buffer rule needs.
REPAIR_KEEP_BUFFERS := 1

# ROUTING
CLOCK_ROUTING_LAYERS   := M4-M6
ROUTE_LAYER_ADJUSTMENT := 0.25
ROUTE_SETUP_FLOOR      := -15
ROUTE_HOLD_FLOOR       := -2

# FINISH
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
