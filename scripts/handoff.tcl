# ==============================================================================
# handoff.tcl : timing view of one corner, netlist and abstract
# ==============================================================================

# usage: openroad -no_init -exit handoff.tcl
#   FDC_HANDOFF_ODB     final database
#   FDC_HANDOFF_CORNER  slow, typ or fast
#   FDC_HANDOFF_DIR     folder of the views, holding whitchurch_fdc_CORNER.spef
#   FDC_CORE_PERIOD     7.25 for the ECO revision; the base's 7.5 without it
#
# Each corner runs in a session of its own, since with several corners
# loaded one corner's view gets another's clock-to-output delays. The
# typical session also writes the netlist and the LEF.

set corner   $::env(FDC_HANDOFF_CORNER)
set out      [file normalize $::env(FDC_HANDOFF_DIR)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root     [file normalize [file join [file dirname [info script]] ..]]

# Cell and SRAM corners, as sign-off names them
set pvts [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ  {typ_1p20V_25C   typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $pvts $corner] cell_pvt sram_pvt

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# Liberty as the flow reads it
read_liberty $platform/lib/sg13g2_stdcell_$cell_pvt.lib
read_liberty $sram_lib/${sram}_$sram_pvt.lib
read_db $::env(FDC_HANDOFF_ODB)
read_spef $out/whitchurch_fdc_$corner.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The functional constraints are read without their driving cell, which
# write_timing_model would count into every arc. The chip's own drivers
# take its place.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

set ::clock_tree_built 1
cd $root
source constraints/func.sdc
read_spef $out/whitchurch_fdc_$corner.spef

write_timing_model -library_name whitchurch_fdc_$corner -cell_name whitchurch_fdc \
    $out/whitchurch_fdc_$corner.lib

if {$corner ne "typ"} {
    exit
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/whitchurch_fdc.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# write_abstract_lef blocks each layer in use over the whole outline, the
# keep-out included, but also over the TopMetal1 supply straps, where the
# chip's TopMetal2 grid lands, and gives the pins no antenna areas. Its
# text is mended for both.
write_abstract_lef -bloat_occupied_layers $out/whitchurch_fdc_abstract.lef

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# Antenna areas of each cell pin in the kit
set antenna [dict create]
set lef [open $platform/lef/sg13g2_stdcell.lef r]
while {[gets $lef line] >= 0} {
    regexp {^MACRO\s+(\S+)} $line -> macro
    regexp {^\s+PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        dict set antenna $macro/$pin $kind $area
    }
}
close $lef

# Summed areas on each signal port's net
set pin_areas [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set areas [dict create GATE 0.0 DIFF 0.0]
    foreach iterm [$net getITerms] {
        set key [[[$iterm getMTerm] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $antenna $key]} {
            dict for {kind area} [dict get $antenna $key] {
                dict set areas $kind [expr {[dict get $areas $kind] + $area}]
            }
        }
    }
    dict set pin_areas [$bterm getName] $areas
}

# TopMetal1 around the straps
set straps {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]
set free {}
set x [$die xMin]
foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $x} {
        lappend free [list $x [$die yMin] $x0 [$die yMax]]
    }
    lappend free [list $x0 [$die yMin] $x1 $y0] [list $x0 $y1 $x1 [$die yMax]]
    set x $x1
}
lappend free [list $x [$die yMin] [$die xMax] [$die yMax]]

# The mended abstract
set raw [open $out/whitchurch_fdc_abstract.lef r]
set lef [open $out/whitchurch_fdc.lef w]
set in_obstructions 0
set layer ""
while {[gets $raw line] >= 0} {
    regexp {^\s+LAYER\s+(\S+)\s+;} $line -> layer
    if {[regexp {^\s+OBS} $line]} {
        set in_obstructions 1
    }
    if {[regexp {^\s+END\s+(\S+)$} $line -> name] && [dict exists $pin_areas $name]} {
        dict for {kind area} [dict get $pin_areas $name] {
            if {$area > 0} {
                puts $lef [format "    ANTENNA%sAREA %.4f ;" $kind $area]
            }
        }
    }
    if {$in_obstructions && $layer eq "TopMetal1" && [regexp {^\s+RECT} $line]} {
        continue
    }
    puts $lef $line
    if {$in_obstructions && [regexp {^\s+LAYER\s+TopMetal1\s+;} $line]} {
        foreach box $free {
            puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / $units}}]]
        }
    }
}
close $raw
close $lef
file delete $out/whitchurch_fdc_abstract.lef
