# Layout settings of the low-power build, over those of flow/config.mk

# Floorplan
# The build is a drop-in for the 1.1 GHz grade, so it takes that outline and its pins.
export DIE_WIDTH = 190.404
export DIE_HEIGHT = 126.900

# Spare cells
# As in the 1,250 MHz grade, every group moves after global placement to the densest spot of
# the registers that it serves.
export SPARE_FOLLOW_PLACEMENT = 1

# Clock tree
# Leaves drive about twice as many flops as in the 1.1 GHz grade: up to 48 within 60 um, at a
# slew of 70 ps at SS, which came to 48 ps at TT after routing against the limit of 60. After
# the tree is built, a gate with up to 16 leaves drives them without a head buffer, and a gate
# with a single leaf of up to 24 flops drives the flops itself, as an ICGx5 at most, whose
# slew at TT stays near that of a leaf. The root is then sized so that the mean clock arrival
# matches the 1.1 GHz grade's. That grade's mean after its clock tree stage is 229.42 ps at SS
# and 135.37 ps at FF by the stage's own estimate (222.45 and 131.22 ps at sign-off).
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 48
export CTS_CLUSTER_DIAMETER = 60
export CTS_LEAF_SLEW = 70
export CTS_GATE_MAX_LEAVES = 16
export CTS_GATE_MAX_FLOPS = 24
export CTS_ARRIVAL_TARGET = SS 229.42 FF 135.37
export CTS_ARRIVAL_LIMIT = 5
export CTS_ROOT_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Clock-pin slew at TT that the stage reports stop at, below the sign-off limit of 60 ps
export CLOCK_SLEW_LIMIT = 55

# Power recovery
# The final stage reads the layout of the power recovery stage (flow/power.tcl), which must
# leave every scene with at least these slacks in ps.
export FINAL_FROM = 5_1_power
export POWER_SETUP_FLOOR = 5
export POWER_HOLD_FLOOR = 3

# Routing
# One gcell edge over the reserve for detailed routing may pass. In the signed-off layout it lies
# on M4 at the west edge of bank 3, (161.9, 67.3) to (164.2, 69.5) um, where the macro's read data
# leaves its pins for the capture registers, one track over the reserve. Release 1.0 and the 1,250 MHz
# grade are tightest there too, within one gcell. The detailed router clears it, and the
# sign-off DRC and routing checks judge the result.
export ROUTE_OVERFLOW_EDGES = 1
