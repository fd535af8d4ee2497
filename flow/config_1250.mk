# Layout settings of the 1,250 MHz grade, over those of flow/config.mk

export SDC_FILE = constraints/prm_1250_func.sdc

# Floorplan
# The grade is a drop-in for the 1.1 GHz grade, so it takes that outline and its pins.
export DIE_WIDTH = 190.404
export DIE_HEIGHT = 126.900

# Clock tree
# Sign-off holds port registers to 5% of the period around the mean arrival, 40 ps at 800 ps.
export CTS_MAX_SKEW = 40
