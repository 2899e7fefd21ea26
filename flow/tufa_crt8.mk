# Layout settings of tufa_crt8, the eight-bank derivative, over those of flow/settings.mk

# floorplan
# outline fixed from the trial synthesis of release 2.1 (run 031): the smallest die on the site and
# row grid with 62% utilization and an aspect between 1.49 and 1.51
export DIE_WIDTH = 165.996
export DIE_HEIGHT = 248.400
# bump columns centred on the die
export BUMP_OFFSET = 7.398

# clock tree
# Release 2.0 copied every clock gate whose registers spread over more than 40 um (CTS_GATE_SPAN)
# and repaired the routed layout to a 20 ps setup margin. With the recovered banks the tree meets
# without copies (23.7 ps of skew by the own check, trial AK of run record 017), while copies of
# the per-stage gates gave 43 ps (trial AJ), so the derivative takes the settings of tufa_crt.
