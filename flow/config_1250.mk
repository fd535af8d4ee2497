# Layout settings of the 1,250 MHz grade, over those of flow/config.mk

export SDC_FILE = constraints/prm_1250_func.sdc

# The grade is a drop-in for the 1.1 GHz grade, so it keeps the outline, pin table and spare
# groups of flow/config.mk, and its floorplan also takes every pin from release 1.0's layout.

# Clock tree
# Sign-off holds port registers to 5% of the period around the mean arrival, 40 ps at 800 ps.
export CTS_MAX_SKEW = 40
# The root drives a heavier first level than in the 1.1 GHz grade's tree, where a BUFx16f
# took 37.6 ps against 32.5 ps at SS and left the mean arrival 6.2 ps late. The tree starts
# with a BUFx24 root, which the stage then sizes so that the mean arrival comes within 5 ps of
# release 1.1's, as the chip top's clock tree needs for either grade.
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_ROOT_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ARRIVAL_LIMIT = 5
# A buffer beside each clock pin drives the trunk to its tree's root, so that each clock pin
# of the timing model carries one small input and not the trunk. A trunk's load sits lumped on
# the model's pin, where a chip top's driver lags by more than it does on the block's wire, and
# the model comes out kinder than the block at the ports. The clk pin's buffer is sized with the
# root, among cells whose input is at most 2.5 fF.
export CTS_PIN_BUFFER_PORTS = clk ring_clk
export CTS_PIN_BUFFER = BUFx4_ASAP7_75t_L
export CTS_PIN_BUFFER_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Hold repair on the routed layout
# The flow's hold repair left scan_in[9] to a lane's scan input at +0.46 ps by its estimate and
# -1.2 ps at sign-off in shift at FF. A stage on extracted parasitics repairs such paths.
export FINAL_FROM = 5_1_hold
