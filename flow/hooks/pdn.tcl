# ==============================================================================
# pdn.tcl : Metal1 rails, Metal5 over the macros, TopMetal1 supply pins
# ==============================================================================

# TopMetal1 straps run north-south over the whole core and are the block's
# supply pins; the chip's TopMetal2 grid lands on them. Metal5 straps run
# east-west over every macro row, crossing the macros' Metal4 supply pins.
# Nothing is drawn on TopMetal2.

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.60 -pitch 50.40 -offset 12.60 \
    -spacing 21.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# A VDD strap pair lies over the macro's VDD! section (its lower 38 um) and
# the rest over VDDARRAY!, which is joined to VDD.
define_pdn_grid -name macro_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid macro_grid -layer Metal5 -width 3.00 -pitch 20.00 -offset 5.00 \
    -spacing 7.00

add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
