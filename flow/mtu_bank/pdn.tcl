# =============================================================================
# pdn.tcl
# Bank power grid with M6 supply pins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_db $build/3_macros.odb
read_sdc $sdc_func

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Logic grid
# -----------------------------------------------------------------------------

# M6 straps run the full width of the block and become its supply pins, so
# the top joins them with M7 straps from above. Nothing is routed above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The fakeram supply pins are M4 rails across the whole macro. M5 straps at
# half the logic pitch pick them up and carry about 3 mW per data macro to
# the M6 straps.
define_pdn_grid -name ways -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_256x34} -halo [lrepeat 4 [setting MACRO_HALO]]

add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

report_stage 4_pdn
write_db $build/4_pdn.odb
