# Placed layout as DEF, for sign-off and the picture

read_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def
