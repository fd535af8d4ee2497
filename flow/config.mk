# Layout settings for prm on ASAP7, by stage

export DESIGN_NAME = prm
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/prm_func.sdc
export SHIFT_SDC_FILE = constraints/prm_shift.sdc

# Floorplan
export CORE_UTILIZATION = 52
export DIE_ASPECT = 1.5
# The outline was fixed at RTL freeze, from the frozen synthesis at 52% and 1.5:1. Every release
# of the 1.1 GHz grade keeps it, so that each fits the same slot on the chip.
export DIE_WIDTH = 190.404
export DIE_HEIGHT = 126.900
# The pins of that outline, as placed then
export PIN_TABLE = flow/pins.tcl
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
# One ring chain is the fewest that stays no longer than the core chains (about 550 ring
# flops against about 700 in each of the 15 core chains).
export SCAN_RING_CHAINS = 1
# The spare flops stay out of the chains as well.
export SCAN_EXCLUDE = u_core_reset.* u_ring_reset.* spare_*

# Spare cells
# Each group holds these cells and one tie cell, which every input of the group takes. Its
# cells are spread over SPARE_ROWS rows, SPARE_PITCH um apart in a row.
export SPARE_GATES = INVx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4
export SPARE_COMPLEX = AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1
export SPARE_SEQUENTIAL = SDFHx1_ASAP7_75t_R 2 ICGx2_ASAP7_75t_L 1
export SPARE_CELLS = $(SPARE_GATES) $(SPARE_COMPLEX) $(SPARE_SEQUENTIAL)
export SPARE_TIE = TIELOx1_ASAP7_75t_L
# Groups by unit: name, register prefix and count. Every bank macro also gets a group.
export SPARE_UNITS = input u_input 1 trace u_trace 1 lanes g_lane 4 merge u_merge 2 retire u_retire 1 ring u_ring 1
export SPARE_ROWS = 8
export SPARE_PITCH = 1.35
# Every group moves after global placement to the densest spot of the registers that it serves.
# Left where the floorplan put it, the lanes' first group of release 1.0 stood within 1.14 um of
# only three lane registers once the RTL had changed.
export SPARE_FOLLOW_PLACEMENT = 1

# Placement
export PLACE_DENSITY = 0.55
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# M1 carries the cells' own pins and rails, so signal routing starts on M2. M8 and M9 are
# kept for the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um, against the platform's 51) and the upper levels
# are routed on M4 to M7. A leaf BUFx4 drives up to 32 flop clock pins of 0.49 fF within
# 20 um, about 25 fF with its wire, which held the register slew to 45 ps at SS, inside the
# 60 ps limit at TT. BUFx8 and BUFx12f drive the upper levels and BUFx16f the root at the
# south pin. The skew bound is 45 ps, 5% of the 909 ps period, which is the window that
# sign-off gives port registers around the mean arrival.
export MIN_CLOCK_ROUTING_LAYER = M4
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 45

# Repair keeps 10 ps of setup and 10 ps of hold in hand, since hold moved by up to 8 ps
# between the global routes and extraction.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# Routing
export ROUTE_ADJUSTMENTS = M2-M3 0.25 M4-M5 0.20 M6-M7 0.10
# Gcell edges that the final global route may leave over the reserve for detailed routing
export ROUTE_OVERFLOW_EDGES = 0
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
