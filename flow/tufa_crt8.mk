# Layout settings of tufa_crt8, the eight-bank derivative, over those of flow/settings.mk

# floorplan
