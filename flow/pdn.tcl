# ============================================================================
# pdn.tcl -- power grid of samoa_hpf
# ============================================================================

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

# Rails on M1 and M2, straps on M5 and M6. The M5 pitch of 4.32 um puts a
# VDD and a VSS strap over every staging macro (8.36 um wide).
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 4.32  -offset 1.08  -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64  -offset 2.16  -spacing 0.096

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' M4 supply pins are joined to the M5 straps that cross them.
# A layout with other macros names them in MACRO_NAMES.
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells $macros \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid macros -layers {M4 M5}
