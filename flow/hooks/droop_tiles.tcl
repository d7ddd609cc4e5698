# ==============================================================================
# droop_tiles.tcl : clock charge and supply capacitance by tile
# ==============================================================================

# Sourced by decap.tcl on the global-route database and by
# scripts/droop_estimate.tcl on the routed one. The caller loads the
# parasitics, extracted or estimated, before droop_tally.

# Globals, since the flow sources its hooks inside a proc
set ::droop_volts      1.2
set ::droop_idle_share 0.5

# ------------------------------------------------------------------------------
# Liberty internal energy
# ------------------------------------------------------------------------------

# Internal energy tables of one Liberty file, read as text because the
# timing corners loaded in a flow session need not include the typical one:
# cell -> pin -> list of {related_pin rise fall}, each table a list
# {index_1 index_2 values} in ns, pF and pJ.
proc droop_read_energy {path} {
    set file [open $path r]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file

    set energy    [dict create]
    set templates [dict create]
    set stack     {}
    set number    0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend stack $group
            switch -- $group {
                cell           { set cell $name }
                pin            { set pin $name }
                internal_power { set related ""; set tables [dict create] }
                power_lut_template {
                    set template $name
                    dict set templates $name [list {} {} input_transition_time]
                }
                rise_power - fall_power {
                    if {$name ne "scalar" && ![dict exists $templates $name]} {
                        error "droop: $path line $number: unknown power template $name"
                    }
                    set table [expr {$name eq "scalar" ? [list {} {} {}] : [lrange [dict get $templates $name] 0 1]}]
                    lappend table {}
                }
            }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            set group  [lindex $stack end]
            set stack  [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            if {($group eq "rise_power" || $group eq "fall_power") && $parent eq "internal_power"} {
                if {[llength [lindex $table 2]] == 0} {
                    error "droop: $path line $number: $cell/$pin $group has no values"
                }
                dict set tables $group $table
            } elseif {$group eq "internal_power" && $parent eq "pin"} {
                if {![dict exists $tables rise_power] || ![dict exists $tables fall_power]} {
                    error "droop: $path line $number: $cell/$pin internal power lacks a rise or fall table"
                }
                set groups [expr {[dict exists $energy $cell $pin] ? [dict get $energy $cell $pin] : {}}]
                lappend groups [list $related [dict get $tables rise_power] [dict get $tables fall_power]]
                dict set energy $cell $pin $groups
            }
            continue
        }

        # Attributes of the open group
        set group [lindex $stack end]
        if {$group eq "internal_power" && [regexp {related_pin\s*:\s*"?(\w+)"?} $line -> name]} {
            set related $name
        } elseif {$group eq "power_lut_template"} {
            if {[regexp {variable_1\s*:\s*(\w+)} $line -> name] && $name ne "input_transition_time"} {
                error "droop: $path line $number: template $template has $name first"
            }
            if {[regexp {^\s*index_([12])\s*\((.*)\)\s*;} $line -> axis values]} {
                dict set templates $template [lreplace [dict get $templates $template] \
                    [expr {$axis - 1}] [expr {$axis - 1}] [string map {\" "" , " "} $values]]
            }
        } elseif {$group eq "rise_power" || $group eq "fall_power"} {
            if {[regexp {^\s*index_([12])\s*\((.*)\)\s*;} $line -> axis values]} {
                set table [lreplace $table [expr {$axis - 1}] [expr {$axis - 1}] [string map {\" "" , " "} $values]]
            } elseif {[regexp {^\s*values\s*\((.*)\)\s*;} $line -> values]} {
                set table [lreplace $table 2 2 [string map {\" "" , " "} $values]]
            }
        }
    }
    if {[llength $stack] != 0} {
        error "droop: $path ends inside [lindex $stack end]"
    }
    return $energy
}

# Position of x on a table axis: {lower upper fraction}, extrapolated
# linearly beyond the ends
proc droop_bracket {axis x} {
    set last [expr {[llength $axis] - 1}]
    if {$last <= 0} {
        return {0 0 0.0}
    }
    set lower 0
    while {$lower < $last - 1 && $x > [lindex $axis [expr {$lower + 1}]]} {
        incr lower
    }
    set x0 [lindex $axis $lower]
    set x1 [lindex $axis [expr {$lower + 1}]]
    return [list $lower [expr {$lower + 1}] [expr {($x - $x0) / double($x1 - $x0)}]]
}

proc droop_table_value {table slew load} {
    lassign $table index_1 index_2 values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    lassign [droop_bracket $index_1 $slew] i0 i1 fi
    set width [expr {max(1, [llength $index_2])}]
    if {[llength $values] != [llength $index_1] * $width} {
        error "droop: table of [llength $values] values on a [llength $index_1] x $width grid"
    }
    lassign [droop_bracket $index_2 $load] j0 j1 fj
    set v00 [lindex $values [expr {$i0 * $width + $j0}]]
    set v01 [lindex $values [expr {$i0 * $width + $j1}]]
    set v10 [lindex $values [expr {$i1 * $width + $j0}]]
    set v11 [lindex $values [expr {$i1 * $width + $j1}]]
    set low  [expr {$v00 + ($v01 - $v00) * $fj}]
    set high [expr {$v10 + ($v11 - $v10) * $fj}]
    return [expr {$low + ($high - $low) * $fi}]
}

# Internal energy (pJ) of one rising and one falling clock at an input pin,
# with the outputs that follow it ({pin load_pF ...}). Each pin takes its
# largest state, since the flops' clock nodes switch whatever the data.
# Empty where the library gives no table.
proc droop_energy {energy cell pin slew outputs} {
    set found 0
    set total 0.0
    foreach {target load} [concat [list $pin 0.0] $outputs] {
        if {![dict exists $energy $cell $target]} {
            continue
        }
        set best ""
        foreach group [dict get $energy $cell $target] {
            lassign $group related rise fall
            if {$target eq $pin ? ($related ne "" && $related ne $pin) : $related ne $pin} {
                continue
            }
            set value [expr {[droop_table_value $rise $slew $load] + [droop_table_value $fall $slew $load]}]
            if {$best eq "" || $value > $best} {
                set best $value
            }
        }
        if {$best ne ""} {
            set total [expr {$total + $best}]
            incr found
        }
    }
    return [expr {$found ? $total : ""}]
}

# ------------------------------------------------------------------------------
# Tally by tile
# ------------------------------------------------------------------------------

proc droop_tile {inst origin_x origin_y dbu tile_um} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set cx [expr {($x + [$master getWidth] / 2.0 - $origin_x) / $dbu}]
    set cy [expr {($y + [$master getHeight] / 2.0 - $origin_y) / $dbu}]
    return "[expr {int(floor($cx / $tile_um))}],[expr {int(floor($cy / $tile_um))}]"
}

proc droop_add {tilesVar tile key value} {
    upvar $tilesVar tiles
    set sum [expr {[dict exists $tiles $tile $key] ? [dict get $tiles $tile $key] : 0}]
    dict set tiles $tile $key [expr {$sum + $value}]
}

proc droop_problem {tilesVar tile text} {
    upvar $tilesVar tiles
    set problems [expr {[dict exists $tiles $tile problems] ? [dict get $tiles $tile problems] : {}}]
    dict set tiles $tile problems [lappend problems $text]
}

# Tiles keyed "column,row" from the core's lower left corner, each a dict
# of clock_net, clock_cell and sink charge (fC), sinks, idle and decap
# capacitance (fF), decap counts by cell and problems. Clock nets charge
# at their driver, and idle nets hold the supply at theirs. Port-driven
# clock nets and macro clock pins go to droop_totals only. With
# check_wires, a net with loads and no wire capacitance is a problem,
# since its parasitics were not read.
proc droop_tally {energy tile_um decap_ff check_wires} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set x0     [$core xMin]
    set y0     [$core yMin]
    set scene  [sta::cmd_scene]
    set tiles  [dict create]
    set totals [dict create port_nets 0 macro_pins 0]

    # Clock nets and the slew at each clock input
    set nets [dict create]
    foreach net [get_nets *] {
        dict set nets [[sta::sta_to_db_net $net] getName] $net
    }
    set clock_nets [dict create]
    set slews      [dict create]
    foreach db_net [sta::find_all_clk_nets] {
        set net [dict get $nets [$db_net getName]]
        dict set clock_nets [$db_net getName] $net
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                set iterm [sta::sta_to_db_pin $pin]
                dict set slews "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin slew_max]
            }
        }
    }

    # Clock drivers
    set drivers [dict create]
    dict for {name net} $clock_nets {
        foreach iterm [[sta::sta_to_db_net $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }

    dict for {name net} $clock_nets {
        set db_net [sta::sta_to_db_net $net]
        set wire   [sta::Net_wire_capacitance $net $scene max]
        set load   [expr {$wire + [sta::Net_pin_capacitance $net $scene max]}]
        set driver ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }

        # Clock network cell and its output net
        if {$driver eq ""} {
            dict incr totals port_nets
        } else {
            set inst [$driver getInst]
            set tile [droop_tile $inst $x0 $y0 $dbu $tile_um]
            if {$check_wires && $wire <= 0.0} {
                droop_problem tiles $tile "clock net $name has no wire capacitance"
            }
            droop_add tiles $tile clock_net [expr {$load * 1e15 * $::droop_volts}]
            set input ""
            foreach iterm [$inst getITerms] {
                set in_net [$iterm getNet]
                if {[$iterm isInputSignal] && $in_net ne "NULL" && [dict exists $clock_nets [$in_net getName]]} {
                    set input [[$iterm getMTerm] getName]
                }
            }
            set cell  [[$inst getMaster] getName]
            set key   "[$inst getName]/$input"
            set joule ""
            if {$input ne "" && [dict exists $slews $key]} {
                set joule [droop_energy $energy $cell $input [dict get $slews $key] \
                               [list [[$driver getMTerm] getName] [expr {$load * 1e12}]]]
            }
            if {$joule eq ""} {
                droop_problem tiles $tile "no clock energy for [$inst getName] ($cell)"
            } else {
                droop_add tiles $tile clock_cell [expr {$joule * 1e3 / $::droop_volts}]
            }
        }

        # Registers and other sinks
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict incr totals macro_pins
                continue
            }
            if {[dict exists $drivers [$inst getName]]} {
                continue
            }
            set tile  [droop_tile $inst $x0 $y0 $dbu $tile_um]
            set pin   [[$iterm getMTerm] getName]
            set key   "[$inst getName]/$pin"
            set joule ""
            if {[dict exists $slews $key]} {
                set joule [droop_energy $energy [$master getName] $pin [dict get $slews $key] {}]
            }
            if {$joule eq ""} {
                droop_problem tiles $tile "no clock-pin energy for [$inst getName]/$pin ([$master getName])"
                continue
            }
            droop_add tiles $tile sink [expr {$joule * 1e3 / $::droop_volts}]
            droop_add tiles $tile sinks 1
        }
    }

    # Idle nets
    dict for {name net} $nets {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND} || [dict exists $clock_nets $name]} {
            continue
        }
        set driver ""
        set loads  0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set tile [droop_tile [$driver getInst] $x0 $y0 $dbu $tile_um]
        set wire [sta::Net_wire_capacitance $net $scene max]
        if {$check_wires && $loads > 0 && $wire <= 0.0} {
            droop_problem tiles $tile "net $name has no wire capacitance"
        }
        set load [expr {$wire + [sta::Net_pin_capacitance $net $scene max]}]
        droop_add tiles $tile idle [expr {$::droop_idle_share * $load * 1e15}]
    }

    # Decap cells
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[dict exists $decap_ff $cell]} {
            set tile [droop_tile $inst $x0 $y0 $dbu $tile_um]
            droop_add tiles $tile decap [dict get $decap_ff $cell]
            droop_add tiles $tile $cell 1
        }
    }

    set ::droop_totals $totals
    return $tiles
}

# Droop as a fraction of the supply, from one tile's dict and any added
# decap capacitance (fF)
proc droop_of {tile {added 0.0}} {
    set charge 0.0
    foreach key {clock_net clock_cell sink} {
        if {[dict exists $tile $key]} {
            set charge [expr {$charge + [dict get $tile $key]}]
        }
    }
    set capacitance $added
    foreach key {idle decap} {
        if {[dict exists $tile $key]} {
            set capacitance [expr {$capacitance + [dict get $tile $key]}]
        }
    }
    if {$charge == 0.0} {
        return 0.0
    }
    if {$capacitance <= 0.0} {
        return Inf
    }
    return [expr {$charge / ($capacitance * $::droop_volts)}]
}

# Droop of the 3 x 3 tiles centred on one, their charge and capacitance
# pooled
proc droop_block {tiles key} {
    lassign [split $key ,] column row
    set pooled [dict create]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set near "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $tiles $near]} {
                continue
            }
            foreach name {clock_net clock_cell sink idle decap} {
                if {[dict exists $tiles $near $name]} {
                    droop_add pooled all $name [dict get $tiles $near $name]
                }
            }
        }
    }
    return [expr {[dict exists $pooled all] ? [droop_of [dict get $pooled all]] : 0.0}]
}
