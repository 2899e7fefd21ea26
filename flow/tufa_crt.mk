# Layout settings of tufa_crt, the 4-bank tracker from this tree, over those of flow/settings.mk

# floorplan
export MASK_TIES = 1

# clock tree
# Each clock gate is moved to the centre of its registers before the tree is built. No gate's
# registers spread over 1,000 um, so none is copied. Left where placement put it, a scheduler
# group's gate stood 50 um from some of its registers, and our check read 37.0 ps of skew (run
# 033); moved, 27.4 ps (trial AO of run record 017).
export CTS_GATE_SPAN = 1000
export HOLD_SLACK_MARGIN = 5

# routing
# The routed repair keeps 15 ps of setup. At 5 ps the return ports' paths into the ingress kept
# 9.4 ps at sign-off, and the slow Liberty view then missed their 417 ps budget by 3.4 ps (run
# 033); at 15 ps the view keeps 23.6 ps.
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 4
