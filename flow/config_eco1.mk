# Layout settings of release 1.1, over those of flow/config.mk

# Routing
# The final global route may leave one gcell edge over the reserve, as in the low-power build,
# at the same place: M4 at the west edge of bank 3, (161.9, 67.3) to (164.2, 69.5) um, where the
# macro's read data leaves its pins for the capture registers. With the spare groups following
# the placement, release 1.1's route is one track over the reserve there. The detailed router
# clears it, and the sign-off DRC and routing checks judge the result.
export ROUTE_OVERFLOW_EDGES = 1
