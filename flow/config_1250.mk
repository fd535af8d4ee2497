# Layout settings of the 1,250 MHz grade, over those of flow/config.mk

export SDC_FILE = constraints/prm_1250_func.sdc

# Floorplan
# The grade is a drop-in for the 1.1 GHz grade, so it takes that outline and its pins.
export DIE_WIDTH = 190.404
export DIE_HEIGHT = 126.900

# Spare cells
# The placer draws most of the bank pipelines' registers away from their macros, those of
# bank 3 east of it among the retire unit, so every group moves after global placement to
# the densest spot of the registers that it serves.
export SPARE_FOLLOW_PLACEMENT = 1

# Clock tree
# Sign-off holds port registers to 5% of the period around the mean arrival, 40 ps at 800 ps.
export CTS_MAX_SKEW = 40
# The root drives a heavier first level than in the 1.1 GHz grade's tree, where a BUFx16f
# took 37.6 ps against 32.5 ps at SS and left the mean arrival 6.2 ps late. A BUFx24 root
# brings the mean back within 1 ps, which the chip top's clock tree needs for either grade.
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L

