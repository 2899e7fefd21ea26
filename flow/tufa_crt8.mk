# Layout settings of tufa_crt8, the eight-bank derivative, over those of flow/settings.mk

# floorplan
# outline fixed from the trial synthesis of release 2.1 (run 031): the smallest die on the site and
# row grid with 62% utilization and an aspect between 1.49 and 1.51
export DIE_WIDTH = 166.860
export DIE_HEIGHT = 250.560
# bump columns centred on the die
export BUMP_OFFSET = 7.830

# clock tree
# The scheduler's groups, the bank pipelines and the grant buffer spread their registers over 100 um
# and more here, and the levels behind their gates made them the tree's latest sinks (run 022: 31.4
# ps of skew and 303.1 ps of insertion by the own check). Their gates are copied by place.
export CTS_GATE_SPAN = 40
# The copies' enable wires and the earlier tree left the routed layout 1.9 ps short of setup, and
# the ECO stage stops at its margin: at 5 ps the layout kept only 5.9 ps, at 20 ps it kept 20.8
# (trials AF and AG, run record 015).
export ECO_SETUP_MARGIN = 20
