# ==============================================================================
# write_def.tcl : DEF of a saved layout database
# ==============================================================================
# laypnr -no_init -exit tools/pnr/write_def.tcl with ODB and DEF in the environment.

read_db $::env(ODB)
write_def $::env(DEF)
