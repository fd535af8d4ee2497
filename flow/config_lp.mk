# Layout settings of the low-power build, over those of flow/config.mk

# The build is a drop-in for the 1.1 GHz grade, so it keeps the outline, pin table and spare
# groups of flow/config.mk, and its floorplan also takes every pin from release 1.0's layout.

# Clock tree
# Leaves drive about twice as many flops as in the 1.1 GHz grade: up to 64 within 60 um, at a
# slew of 70 ps at SS, which comes to about 51 ps at TT after routing against the limit of 60.
# With up to 48 a leaf, the derivative's placement needed 507 leaves after the tree and 10.51 mW
# of standard cells, against 435 leaves and 10.18 mW with 64 (run map-crossing-01). After
# the tree is built, a gate with up to 16 leaves drives them without a head buffer, and a gate
# with a single leaf of up to 24 flops drives the flops itself, as an ICGx5 at most, whose
# slew at TT stays near that of a leaf. The root is then sized so that the mean clock arrival
# matches release 1.1's after its clock tree stage, by the stage's own estimate.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 64
export CTS_CLUSTER_DIAMETER = 60
export CTS_LEAF_SLEW = 70
export CTS_GATE_MAX_LEAVES = 16
export CTS_GATE_MAX_FLOPS = 24
export CTS_ARRIVAL_LIMIT = 5
export CTS_ROOT_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
# A buffer beside each clock pin drives the trunk to its tree's root, so that each clock pin
# of the timing model carries one small input and not the trunk. A trunk's load sits lumped on
# the model's pin, where a chip top's driver lags by more than it does on the block's wire, and
# the model comes out kinder than the block at the ports. The clk pin's buffer is sized with the
# root, among cells whose input is at most 2.5 fF.
export CTS_PIN_BUFFER_PORTS = clk ring_clk
export CTS_PIN_BUFFER = BUFx4_ASAP7_75t_L
export CTS_PIN_BUFFER_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Clock-pin slew at TT that the stage reports stop at, below the sign-off limit of 60 ps
export CLOCK_SLEW_LIMIT = 55

# Power recovery
# The final stage reads the layout of the power recovery stage (flow/power.tcl). Its repair
# keeps the setup and hold margins in ps; SLVT cells with at least POWER_VT_SLACK ps of setup
# slack then take their LVT twins; and every scene must keep at least the floors in ps.
export FINAL_FROM = 5_1_power
export POWER_SETUP_MARGIN = 10
export POWER_HOLD_MARGIN = 10
export POWER_VT_SLACK = 30
export POWER_SETUP_FLOOR = 5
export POWER_HOLD_FLOOR = 3

# Routing
# One gcell edge over the reserve for detailed routing may pass. In the signed-off layout it lies
# on M4 at the west edge of bank 3, (161.9, 67.3) to (164.2, 69.5) um, where the macro's read data
# leaves its pins for the capture registers, one track over the reserve. Release 1.0 and the 1,250 MHz
# grade are tightest there too, within one gcell. The detailed router clears it, and the
# sign-off DRC and routing checks judge the result.
export ROUTE_OVERFLOW_EDGES = 1
