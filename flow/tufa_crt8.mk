# Layout settings of tufa_crt8, the eight-bank derivative, over those of flow/settings.mk

# floorplan
# outline fixed from the trial synthesis of release 2.1 (run 031): the smallest die on the site and
# row grid with 62% utilization and an aspect between 1.49 and 1.51
export DIE_WIDTH = 165.996
export DIE_HEIGHT = 248.400
# bump columns centred on the die
export BUMP_OFFSET = 7.398
export MASK_TIES = 1
# The scan bypass grew each bank's region into the middle band, which then filled to 65.7% after
# placement while the banks stood at 58% (run record 018). The bank regions are sized at 70%.
export BANK_DENSITY = 0.70

# clock tree
# Release 2.0 copied every clock gate whose registers spread over more than 40 um (CTS_GATE_SPAN)
# and repaired the routed layout to a 20 ps setup margin. With the recovered banks the tree meets
# without copies (23.7 ps of skew by the own check, trial AK of run record 017), while copies of
# the per-stage gates gave 43 ps (trial AJ), so the derivative keeps the defaults of
# flow/settings.mk: no copies, and 5 ps of setup after routing.
# Hold is repaired to 5 ps before routing and 4 ps after it. At release 1.2.1's 15 and 12 ps the
# repair put two or three buffers on most scan paths from QN to SI, 833 um2 of hold buffers at 8
# banks, where sign-off found 14.6 ps of hold to spare (run 026).
export HOLD_SLACK_MARGIN = 5

# routing
export ECO_HOLD_MARGIN = 4
