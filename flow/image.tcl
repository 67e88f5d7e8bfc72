# -----------------------------------------------------------------------------
# image.tcl
# DEF of one database for the placement picture
# -----------------------------------------------------------------------------
read_db $::env(IMAGE_DB)
file mkdir [file dirname $::env(IMAGE_DEF)]
write_def $::env(IMAGE_DEF)
