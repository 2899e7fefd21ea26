# Tufa-CRT layout settings, by stage

# all stages
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export NUM_CORES = 8

# floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.5
export PAYLOAD_BAND = 25
export PAYLOAD_PIN_SPREAD = 64
export PAYLOAD_REGION = 100
export PAYLOAD_DENSITY = 0.62
export BANK_DENSITY = 0.68
export WAITQ_CHANNEL = 12
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PIN_WALL = 2.0
export TAPCELL_DISTANCE = 25
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# scan
export SCAN_CHAINS_CLK = 15
export SCAN_CHAINS_HCLK = 1
export SCAN_TAIL_REACH = 20

# placement
export PLACE_DENSITY = 0.60
export REGION_DENSITY_LIMIT = 65

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_MACRO_LEAD = 25
export CTS_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_MAX_SKEW = 15
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
