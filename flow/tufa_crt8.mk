# Layout settings of tufa_crt8, the eight-bank derivative, over those of flow/settings.mk

# floorplan
# outline fixed from the trial synthesis (run 020): the smallest die on the site and row grid with
# 62% utilization and an aspect between 1.49 and 1.51
export DIE_WIDTH = 173.124
export DIE_HEIGHT = 259.200
# bump columns centred on the wider die
export BUMP_OFFSET = 0.162
