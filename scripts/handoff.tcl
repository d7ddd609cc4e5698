# ==============================================================================
# handoff.tcl : timing views of one corner, netlist and abstract
# ==============================================================================

# usage: openroad -no_init -exit handoff.tcl
#   FDC_HANDOFF_ODB     final database
#   FDC_HANDOFF_CORNER  slow, typ or fast
#   FDC_HANDOFF_DIR     folder of the views, holding whitchurch_fdc_CORNER.spef
#   FDC_CORE_PERIOD     7.25 for the ECO revision; the base's 7.5 without it
#
# Each corner runs in a session of its own, since with several corners
# loaded one corner's view gets another's clock-to-output delays. It
# writes whitchurch_fdc_CORNER_late.lib and whitchurch_fdc_CORNER_early.lib.
# The typical session also writes the netlist and the LEF.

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
# Timing views
# ------------------------------------------------------------------------------

# The functional constraints are read without their driving cell, which
# write_timing_model would count into every arc. The chip's own drivers
# take its place.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

# The input delays are left out too, since an input delay with a reference
# pin cannot be unset, and each input is given a delay of zero from its
# clock below.
rename set_input_delay set_input_delay_zero
proc set_input_delay {args} {}

# Cell derates as the constraints set them, for the load slope of each
# output's driver below. Only global early and late factors are expected.
rename set_timing_derate set_timing_derate_sdc
proc set_timing_derate {args} {
    set side   [string trimleft [lsearch -inline -regexp $args {^-(early|late)$}] -]
    set values [lsearch -all -inline -not -regexp $args {^-[a-z]}]
    if {[llength $values] != 1 || [lsearch -regexp $args {^-(clock|data|rise|fall)$}] >= 0} {
        error "handoff: set_timing_derate $args is not a global factor"
    }
    if {"-cell_delay" in $args} {
        set ::cell_derate($side) [lindex $values 0]
    }
    set_timing_derate_sdc {*}$args
}

set ::clock_tree_built 1
cd $root
source constraints/func.sdc
read_spef $out/whitchurch_fdc_$corner.spef

# write_timing_model sets the derates aside and writes the latest
# clock-to-output alone. Its file serves as a template: every check and
# clock-to-output value in it is timed again below with the derates in
# force, as sign-off times them, and written into a late view for max
# analysis and an early view for min analysis (read_liberty -max and -min).
# A Liberty arc has no early table, and OpenSTA keeps only one of two like
# arcs between the same pins, so the pair is two files.
set template $out/whitchurch_fdc_${corner}_template.lib
write_timing_model -library_name whitchurch_fdc_$corner -cell_name whitchurch_fdc $template

# Arcs of the template: pin, related pin and type
set arcs {}
set lib [open $template r]
while {[gets $lib line] >= 0} {
    regexp {^\s+pin\("(.+)"\)} $line -> pin
    if {[regexp {^\s+timing\(\)} $line]} {
        set related ""
    }
    regexp {^\s+related_pin : "(.+)";} $line -> related
    if {[regexp {^\s+timing_type : (\S+);} $line -> type]} {
        switch -glob -- $type {
            setup_* - hold_* - *_edge {
                lappend arcs [list $pin $related $type]
            }
            min_clock_tree_path - max_clock_tree_path {}
            default {
                error "handoff: $pin has a $type arc, which the views do not time"
            }
        }
    }
}
close $lib

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

proc edge_of {type} {
    expr {[string match *_rising $type] || $type eq "rising_edge" ? "rise" : "fall"}
}

# Latest or earliest arrival at an output from one clock edge
proc output_arrival {port clock type rf direction} {
    set ends [find_timing_paths -[edge_of $type]_from [get_clocks $clock] -${rf}_to [get_ports $port] \
        -path_delay $direction]
    if {[llength $ends] != 1} {
        error "handoff: no $direction path from $clock to $port"
    }
    set edge_time [ns [lindex [sta::Clock_waveform [get_clocks $clock]] [expr {[edge_of $type] eq "rise" ? 0 : 1}]]]
    expr {[ns [sta::PathEnd_data_arrival_time [lindex $ends 0]]] - $edge_time}
}

# Clock-to-output at each output's own load, the chip's load removed as
# write_timing_model removes it. A load set after the SPEF is timed wrongly
# until the SPEF is read again.
set_load 0 [all_outputs]
read_spef $out/whitchurch_fdc_$corner.spef

set figures [dict create]
foreach arc $arcs {
    lassign $arc pin related type
    if {[string match *_edge $type]} {
        foreach rf {rise fall} {
            dict set figures $arc $rf late  [output_arrival $pin $related $type $rf max]
            dict set figures $arc $rf early [output_arrival $pin $related $type $rf min]
        }
    }
}

# Input checks, each the largest over the input's endpoints, as
# write_timing_model takes it: setup is data less capture clock latency
# plus the library setup time, hold is capture clock latency less data
# plus the hold time. The derates make the data late and the clock early
# for setup, and the reverse for hold.
set checked {}
foreach arc $arcs {
    lassign $arc pin related type
    if {![string match *_edge $type] && [list $pin $related] ni $checked} {
        lappend checked [list $pin $related]
        set_input_delay_zero 0.0 -clock $related -add_delay [get_ports $pin]
    }
}

set end_limit 20000
foreach pin [lsort -unique [lmap entry $checked {lindex $entry 0}]] {
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from [get_ports $pin] -path_delay min_max \
            -group_path_count $end_limit -endpoint_path_count 1]
        if {[llength $ends] >= $end_limit} {
            error "handoff: $pin reaches $end_limit endpoints or more"
        }
        foreach end $ends {
            set clock_edge [sta::PathEnd_target_clk_edge $end]
            if {$clock_edge eq "NULL" || [sta::PathEnd_is_output_delay $end]} {
                continue
            }
            set clock [get_name [sta::ClockEdge_clock $clock_edge]]
            set edge [expr {[sta::ClockEdge_transition $clock_edge] eq "^" ? "rising" : "falling"}]
            set arrival [ns [sta::PathEnd_data_arrival_time $end]]
            set latency [ns [sta::PathEnd_target_clk_delay $end]]
            set margin  [ns [sta::PathEnd_margin $end]]
            if {[sta::PathEnd_min_max $end] eq "max"} {
                set key [list $pin $clock setup_$edge]
                set value [expr {$arrival - $latency + $margin}]
            } else {
                set key [list $pin $clock hold_$edge]
                set value [expr {$latency - $arrival + $margin}]
            }
            if {![dict exists $figures $key $rf] || $value > [dict get $figures $key $rf]} {
                dict set figures $key $rf $value
            }
        }
    }
}

# Nominal latest clock-to-output, which the template's tables hold at the
# output's own load
unset_timing_derate
foreach arc $arcs {
    lassign $arc pin related type
    if {[string match *_edge $type]} {
        foreach rf {rise fall} {
            dict set figures $arc $rf nominal [output_arrival $pin $related $type $rf max]
        }
    }
}

# Both views from the template. Each clock-to-output table keeps its load
# slope, which is the output driver's own delay and so takes the cell
# derate of its side.
proc view_values {arrival nominal derate text} {
    set values {}
    foreach value [split $text ,] {
        lappend values [format %.5f [expr {$arrival + $derate * ($value - $nominal)}]]
    }
    join $values ,
}

foreach side {late early} {
    set lib [open $template r]
    set view [open $out/whitchurch_fdc_${corner}_$side.lib w]
    set written 0
    while {[gets $lib line] >= 0} {
        regsub {^library \((\S+)\)} $line "library (\\1_$side)" line
        regexp {^\s+pin\("(.+)"\)} $line -> pin
        if {[regexp {^\s+timing\(\)} $line]} {
            set related ""
        }
        regexp {^\s+related_pin : "(.+)";} $line -> related
        regexp {^\s+timing_type : (\S+);} $line -> type
        regexp {^\s+(\w+)\(\S*\) \{} $line -> table
        if {[regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head text tail]} {
            set key [list $pin $related $type]
            if {[regexp {^(setup|hold)_} $type] && [regexp {^(rise|fall)_constraint$} $table -> rf]} {
                set line $head[format %.5f [dict get $figures $key $rf]]$tail
                incr written
            } elseif {[string match *_edge $type] && [regexp {^cell_(rise|fall)$} $table -> rf]} {
                set values [view_values [dict get $figures $key $rf $side] [dict get $figures $key $rf nominal] \
                    $::cell_derate($side) $text]
                set line $head$values$tail
                incr written
            }
        }
        puts $view $line
    }
    close $lib
    close $view
    puts "handoff: $side view, $written tables from [llength $arcs] arcs"
}
file delete $template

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

# write_abstract_lef blocks each layer in use over the whole outline and
# gives the pins no antenna areas. Its text is mended in three ways. The
# keep-out belongs to the chip on every layer up to Metal3, so those layers
# and the footprint (OVERLAP shapes) leave it out, while Metal4 and above
# stay blocked over it. TopMetal1 is left open over the supply straps,
# where the chip's TopMetal2 grid lands. Each signal pin gets the antenna
# areas of the cells on its net.
write_abstract_lef -bloat_occupied_layers $out/whitchurch_fdc_abstract.lef

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# Keep-out, as the floorplan's Metal1 obstruction at the north-east corner
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keep_out] != 1} {
    error "handoff: [llength $keep_out] Metal1 obstructions at the north-east corner, where one keep-out was expected"
}
lassign [lindex $keep_out 0] keep_x0 keep_y0 keep_x1 keep_y1

# Layers that the chip may draw on in the keep-out
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
        continue
    }
    lappend open_layers [$layer getName]
    if {[$layer getName] eq "Metal3"} {
        break
    }
}

# One obstruction less the keep-out, in up to four pieces
proc outside_keep_out {x0 y0 x1 y1} {
    lassign [list $::keep_x0 $::keep_y0 $::keep_x1 $::keep_y1] k0 l0 k1 l1
    if {$x1 <= $k0 || $x0 >= $k1 || $y1 <= $l0 || $y0 >= $l1} {
        return [list [list $x0 $y0 $x1 $y1]]
    }
    set pieces {}
    if {$y0 < $l0} {
        lappend pieces [list $x0 $y0 $x1 $l0]
    }
    if {$y1 > $l1} {
        lappend pieces [list $x0 $l1 $x1 $y1]
    }
    set band0 [expr {max($y0, $l0)}]
    set band1 [expr {min($y1, $l1)}]
    if {$x0 < $k0} {
        lappend pieces [list $x0 $band0 $k0 $band1]
    }
    if {$x1 > $k1} {
        lappend pieces [list $k1 $band0 $x1 $band1]
    }
    return $pieces
}

proc rect_line {box} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / $::units}}]
}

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
    if {$in_obstructions && [regexp {^\s+LAYER\s} $line] && ![regexp {^\s+LAYER\s+(\S+)\s+;$} $line -> layer]} {
        error "handoff: obstruction layer line not understood: $line"
    }
    if {[regexp {^\s+END\s+(\S+)$} $line -> name] && [dict exists $pin_areas $name]} {
        dict for {kind area} [dict get $pin_areas $name] {
            if {$area > 0} {
                puts $lef [format "    ANTENNA%sAREA %.4f ;" $kind $area]
            }
        }
    }
    if {$in_obstructions && $layer in $open_layers && [regexp {^\s+POLYGON} $line]} {
        error "handoff: $layer obstruction is a polygon, which the keep-out mend does not cut"
    }
    if {$in_obstructions && $layer in $open_layers && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+;} $line -> x0 y0 x1 y1]} {
        foreach piece [outside_keep_out {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]] {
            puts $lef [rect_line $piece]
        }
        continue
    }
    if {$in_obstructions && $layer eq "TopMetal1" && [regexp {^\s+RECT} $line]} {
        continue
    }
    puts $lef $line
    if {[regexp {^\s+OBS} $line]} {
        set in_obstructions 1
        puts $lef "    LAYER OVERLAP ;"
        foreach box [outside_keep_out [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
            puts $lef [rect_line $box]
        }
    }
    if {$in_obstructions && [regexp {^\s+LAYER\s+TopMetal1\s+;} $line]} {
        foreach box $free {
            puts $lef [rect_line $box]
        }
    }
}
close $raw
close $lef
if {!$in_obstructions} {
    error "handoff: the abstract has no obstructions to mend"
}
file delete $out/whitchurch_fdc_abstract.lef
