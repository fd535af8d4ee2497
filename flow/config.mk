# Layout settings for prm on ASAP7, by stage

export DESIGN_NAME = prm
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/prm_func.sdc

# Floorplan
export CORE_UTILIZATION = 52
export DIE_ASPECT = 1.5
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Macros
export MACRO_HALO = 1.08
export MACRO_PIN_HALO = 2.16
export BANK_CHANNEL_DENSITY = 0.65
export BANK_EAST_SHARE = 0.10

# Taps and grid
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# Scan
export SCAN_CHAINS = 16
export SCAN_RING_CHAINS = 2
export SCAN_EXCLUDE = u_core_reset.* u_ring_reset.*

# Placement
export PLACE_DENSITY = 0.55
# M1 carries the cells' own pins and rails, so signal routing starts on M2. M8 and M9 are
# kept for the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
