# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 reaches M8 only through M7 straps, since pdngen builds no stacked via
# across a layer without a strap of its own. M7 and M8 run at 5.4 um, since
# at 10.8 um the memories' current spread too far along M6 to reach them. The M9 straps are the block's supply pins. They run the full height at a
# fixed pitch and offset, so copies stacked north to south join strap to strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 5.4   -offset 2.3
add_pdn_stripe -grid core -layer M8 -width 1.2   -spacing 1.2   -pitch 5.4   -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0   -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The fakerams carry their supplies as M4 stripes; M5 straps over each
# macro pick them up and join the core grid's M6. They are wider and twice
# as dense as the core's, because the stacked small memories dropped 0.61%
# through 0.12 um straps at a 2.16 um pitch.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
write_def $build/pdn.def
