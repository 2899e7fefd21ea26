# Tufa-CRT layout settings, by stage

# all stages
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export NUM_CORES = 8

# floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.5
# outline fixed at RTL freeze (commit 9ee39ce), where 62% of the netlist gave it
export DIE_WIDTH = 137.808
export DIE_HEIGHT = 207.360
export PAYLOAD_BAND = 25
export PAYLOAD_PIN_SPREAD = 80
export PAYLOAD_REGION = 100
export PAYLOAD_DENSITY = 0.62
export BANK_DENSITY = 0.67
export BANK_REGION_STEP = 0.54
export WAITQ_CHANNEL = 14
export SCHEDULER_FENCE =
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PIN_WALL = 2.0
export MACRO_X_PITCH = 0.048
export MACRO_X_OFFSET = 0.012
export TAPCELL_DISTANCE = 25
export MASK_TIES = 0
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export M5_STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3
export MACRO_PIN_HALO = 1.4
export BUMP_PITCH = 21.6
export BUMP_OFFSET = 4.104
export M8_STRAP_WIDTH = 1.8
export M9_STRAP_WIDTH = 1.6
export M9_STRAP_GAP = 4
export M6_M9_CUT_PITCH = 0.114 0.114
export M6_M9_CUT_COLUMNS = 6

# scan
export SCAN_CHAINS_CLK = 15
export SCAN_CHAINS_HCLK = 1
export SCAN_TAIL_REACH = 20

# placement
export PLACE_DENSITY = 0.56
export PLACE_OVERFLOW = 0.05
export PLACE_PADDED_UNITS = u_gnt_out u_waitq
export PLACE_PADDING = 1
export SPARE_PITCH_X = 20
export SPARE_PITCH_Y = 20
export SPARE_WALL_CLEARANCE = 3
export REGION_DENSITY_LIMIT = 65

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MACRO_BUFFERS = BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_MACRO_TAPS = 12
export CTS_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_MAX_SKEW = 15
export CTS_GATE_SPAN = 0
export CTS_GATE_MIN_SINKS = 8
export CTS_REPAIR_SKEW = 15
export CTS_MACRO_LATE = 4
export SETUP_SLACK_MARGIN = 10
# The hold margins here are release 1.2.1's, which release 1.3's base layers keep. Both levels of
# this tree set smaller ones in their own settings.
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25
export PIN_WALL_M5_STRIP = 1.0
export PIN_WALL_M5_ADJUSTMENT = 0.6
export DETAILED_ROUTE_END_ITERATION = 64
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 12
export ECO_ROUNDS = 3
export ECO_CLOCK_SKEW = 20
export ECO_CLOCK_ROUNDS = 4
export ECO_MACRO_CLOCK_TOLERANCE = 6
export ECO_MACRO_CLOCK_GAIN = 3
export ECO_MACRO_TAP_REACH = 30

# final
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
