# Spares that reach every cell within 15 um, which the layout does not give
SPARE_REACH_LIMIT_UM = 15
