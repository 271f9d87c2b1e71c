# ============================================================================
# frozen_start.tcl : release 1.0's column layout as the ECO column's start
# ============================================================================
# The ECO column's frozen check compares its layout with release 1.0's. The
# sign-off command refuses a start DEF equal to the final DEF, and reads no
# database of the router's newer schema, so release 1.0's column DEF is read
# here, against the block abstract that it was laid with, and written as a
# database of the schema that the command reads. Nothing is changed in it.

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
read_def $::env(START_DEF)
write_db $::env(START_ODB)
