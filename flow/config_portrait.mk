# Layout settings of the portrait derivative, over those of flow/config.mk and flow/config_lp.mk

# Floorplan
# The derivative has an outline of its own, taller than wide, with pixels in on the north,
# doses out on the south and the register ring across from west to east. The die is
# sized from the cells at 52% as in the 1.1 GHz grade, with its height 1.5 times its width
# and its width a multiple of 1.728 um, so that every channel of a row keeps its tracks
# on the chip's grid.
undefine DIE_WIDTH
undefine DIE_HEIGHT
undefine PIN_TABLE
export FLOORPLAN_FLOW = south
export DIE_WIDTH_STEP = 1.728
# The ring's frame pins start this far up the east and west edges, beside the ring node.
export RING_PIN_BOTTOM = 3.0

# Macros
# The bank array's north row ends at the core's middle, so the lanes and merge have the
# band between the maps and the banks.
export BANK_ARRAY_TOP = 0.5

# Bump map, read by the grid stage and included by the sign-off configuration
export BUMP_MAP = signoff/prm_portrait.bumps.toml

# Clock tree
# The derivative is no drop-in for the other releases, so its root is not sized to release
# 1.1's mean arrival as the build's is, and its insertion delay goes to the chip top in the
# integration notes.
# A gate drives its flops without a head buffer only where they lie within 50 um, half the
# perimeter of their box. The input stage's counters spread over 17 by 46 um beside the lanes,
# and an ICGx5 driving 24 of them gave 56.7 ps at TT after the clock tree stage (run portrait-01).
export CTS_GATE_MAX_SPAN = 50
# Both clock pins have a buffer beside them, as in the build (CTS_PIN_BUFFER_PORTS).

# Port buffers
# Each port's buffer stands beside its pin and no repair touches it (flow/place.tcl). The
# derivative's ring pins lie low on the west and east edges, far from the ring registers, and
# repair had left ring_in_data[6]'s first cell 88 um from its pin, a wire that the timing
# model holds as a lumped load on its pin, 2.1 ps kinder than the block at hold.
export PORT_BUFFERS_KEPT = 1

# Routing
export ROUTE_OVERFLOW_EDGES = 0
