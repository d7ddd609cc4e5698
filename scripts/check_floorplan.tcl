# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets on a database
# ==============================================================================

# usage: openroad -no_init -exit check_floorplan.tcl
#   FDC_CHECK_ODB    database to check
#   FDC_CHECK_STAGE  floorplan (starting utilization and scan replacement),
#                    placed or routed (everything else)
#   FDC_FLOW_CONFIG  the flow's config.mk
# Prints one line per target and exits with 1 if any target is missed or
# cannot be measured.

set failures 0

proc report {item ok text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

foreach name {FDC_CHECK_ODB FDC_CHECK_STAGE FDC_FLOW_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set stage $::env(FDC_CHECK_STAGE)
if {$stage ni {floorplan placed routed}} {
    puts "FAIL setup: unknown stage $stage"
    exit 1
}
foreach name {FDC_CHECK_ODB FDC_FLOW_CONFIG} {
    if {![file exists $::env($name)]} {
        puts "FAIL setup: $::env($name) is missing"
        exit 1
    }
}

read_db $::env(FDC_CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_w    [microns [$die dx]]
set die_h    [microns [$die dy]]
set side     [expr {$die_h / 5.0}]
set keep_out [list [expr {$die_w - $side}] [expr {$die_h - $side}] $die_w $die_h]
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1

proc in_keep_out {x0 y0 x1 y1} {
    global keep_x0 keep_y0 keep_x1 keep_y1
    return [expr {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1}]
}

# ------------------------------------------------------------------------------
# Starting utilization and scan replacement
# ------------------------------------------------------------------------------

# Cell area after scan replacement plus macro area, over the core less the
# part of the keep-out inside it.
if {$stage eq "floorplan"} {
    set area 0.0
    set plain_flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_dfrbpq?_} [$master getName]]} {
            incr plain_flops
        }
        if {[regexp {^sg13g2_sdfrbpq?_} [$master getName]]} {
            incr scan_flops
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    set inside_w [expr {max(0.0, [microns [$core xMax]] - max($keep_x0, [microns [$core xMin]]))}]
    set inside_h [expr {max(0.0, [microns [$core yMax]] - max($keep_y0, [microns [$core yMin]]))}]
    set free_core [expr {[microns [$core dx]] * [microns [$core dy]] - $inside_w * $inside_h}]
    set utilization [expr {100.0 * $area / $free_core}]

    report utilization [expr {abs($utilization - 52.0) <= 1.0}] \
        [format "%.2f%% of %.0f um2 free core (target 52 +- 1)" $utilization $free_core]
    report scan_replacement [expr {$plain_flops == 0 && $scan_flops > 0}] \
        "$scan_flops scan flops, $plain_flops flops without a scan input"
    if {$failures} {
        exit 1
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set aspect [expr {$die_w / $die_h}]
report aspect [expr {abs($aspect - 1.5) <= 0.02}] \
    [format "die %.2f x %.2f um, %.3f:1, long edges north and south (target 1.5)" $die_w $die_h $aspect]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keep_out [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
        lappend intruders [$inst getName]
    }
}
report keep_out_cells [expr {[llength $intruders] == 0}] \
    [format "%d instances in the keep-out %.2f %.2f %.2f %.2f" [llength $intruders] {*}$keep_out]

set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_keep_out [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
        incr rows_in
    }
}
report keep_out_rows [expr {$rows_in == 0}] "$rows_in rows reach into the keep-out"

# Routing obstructions must cover the whole square on Metal1 to Metal3.
foreach layer_name {Metal1 Metal2 Metal3} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
        }
        if {[microns [$box xMin]] <= $keep_x0 + 0.01 && [microns [$box yMin]] <= $keep_y0 + 0.01 &&
            [microns [$box xMax]] >= $keep_x1 - 0.01 && [microns [$box yMax]] >= $keep_y1 - 0.01} {
            set covered 1
        }
    }
    report keep_out_$layer_name $covered "routing obstruction over the keep-out"
}

# Supply and signal shapes below Metal4
set low_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$sbox isVia]} {
                set names [list]
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via ne "NULL"} {
                        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    }
                }
            } else {
                set names [list [$layer getName]]
            }
            if {[llength [lsearch -all -inline -regexp $names {^(Metal[123]|Via[12])$}]] == 0} {
                continue
            }
            if {[in_keep_out [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]} {
                incr low_shapes
            }
        }
    }
    # Routed signal wires are judged on the GDS by check_keepout.py, since
    # a wire's shapes cannot be read from Tcl.
    set wire [$net getWire]
    if {$wire ne "NULL" && $stage ne "routed"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || ![regexp {^(Metal[123])$} [$layer getName]]} {
                continue
            }
            if {[in_keep_out [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]} {
                incr low_shapes
            }
        }
    }
}
if {$stage eq "routed"} {
    set where "special wires; signal wires are read from the GDS by check_keepout.py"
} else {
    set where "special and signal wires"
}
report keep_out_metal [expr {$low_shapes == 0}] "$low_shapes shapes on Metal1 to Metal3 in the keep-out ($where)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge_of {bterm} {
    global die_w die_h
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [microns [$box xMin]]
            set y0 [microns [$box yMin]]
            set x1 [microns [$box xMax]]
            set y1 [microns [$box yMax]]
            if {$x0 <= 0.01} { return west }
            if {$x1 >= $die_w - 0.01} { return east }
            if {$y0 <= 0.01} { return south }
            if {$y1 >= $die_h - 0.01} { return north }
            return inside
        }
    }
    return unplaced
}

set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        incr supply_pins
        continue
    }
    if {[regexp {^s[0-3]_axis_} $name]} {
        set expected west
    } elseif {[regexp {^m_axis_} $name]} {
        set expected east
    } else {
        set expected south
    }
    set edge [edge_of $bterm]
    if {$edge ne $expected} {
        lappend misplaced "$name on $edge, expected $expected"
    }
}
report pin_edges [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set expected_orient {0 MX 1 R0 2 MX 3 R0}
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name [$inst getName]
    if {![regexp {u_lane([0-3]).*u_ram_(even|odd)} $name -> lane bank]} {
        lappend macro_faults "$name unknown"
        continue
    }
    set orient [$inst getOrient]
    if {$orient ne [dict get $expected_orient $lane]} {
        lappend macro_faults "$name $orient"
    }
    set box [$inst getBBox]
    if {$bank eq "even" && [$box xMin] != [$core xMin]} {
        lappend macro_faults "$name not flush west"
    }
    if {$lane == 0 && [$box yMin] != [$core yMin]} {
        lappend macro_faults "$name not flush south"
    }
    if {$lane == 3 && [$box yMax] != [$core yMax]} {
        lappend macro_faults "$name not flush north"
    }
}
# Legal: inside the core, on the placement grid, clear of each other
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$inst getName] outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend macro_faults "[$inst getName] off the manufacturing grid"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend macro_faults "[$inst getName] overlaps another macro"
        }
    }
    lappend boxes $box
}
report macros [expr {$macro_count == 8 && [llength $macro_faults] == 0}] \
    "$macro_count macros, faults: [expr {[llength $macro_faults] ? $macro_faults : {none}}]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report supplies [expr {[llength $open_supplies] == 0}] \
    "[llength $open_supplies] supply pins on no supply net [lrange $open_supplies 0 3]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set config [read [open $::env(FDC_FLOW_CONFIG)]]
set min_ok [regexp -line {^export MIN_ROUTING_LAYER\s*=\s*Metal2\s*$} $config]
set max_ok [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $config]
report routing_layers [expr {$min_ok && $max_ok}] "flow routes signals on Metal2 to Metal5"

set high_signal 0
set top2_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    # Routed signal layers are the sign-off routing check's (top_layer).
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply && $stage ne "routed"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [regexp {^TopMetal} [$layer getName]]} {
                incr high_signal
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top2_shapes
            }
        }
    }
}
if {$stage ne "routed"} {
    report signal_layers [expr {$high_signal == 0}] "$high_signal signal shapes above Metal5"
} else {
    puts "NOTE signal_layers: not read on a routed database; the sign-off routing check holds the top layer"
}
report topmetal2 [expr {$top2_shapes == 0}] "$top2_shapes supply shapes on TopMetal2"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_in  [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^scan_in\[}]]
set scan_out [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^scan_out\[}]]
report scan_ports [expr {$scan_in == 8 && $scan_out == 8}] "$scan_in scan inputs, $scan_out scan outputs"

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
    if {[regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
report scan_replacement [expr {$plain_flops == 0}] "$plain_flops flops without a scan input"

# Chains: from each scan input, through buffers, to a scan flop's SCD, and
# from its Q to the next flop's SCD, until the scan output port.
proc follow {net} {
    # Breadth first through buffers, since repair may buffer a scan net and
    # the flop's functional loads on separate branches.
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_sdfrbp* [$master getName]] && [[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
                if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
        }
        set frontier $next
    }
    return [list none {}]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set expected_domain {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_cfg 7 clk_cfg}
set lengths [dict create]
set chain_faults {}
set chained 0
foreach chain {0 1 2 3 4 5 6 7} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [follow [$bterm getNet]] kind item
    set length 0
    set last ""
    while {$kind eq "flop"} {
        incr length
        set domain [clock_port $item]
        if {$domain ne [dict get $expected_domain $chain]} {
            lappend chain_faults "chain $chain: [$item getName] on '$domain'"
        }
        set last $item
        lassign [follow [[$item findITerm Q] getNet]] kind item
        if {$length > $scan_flops} {
            lappend chain_faults "chain $chain loops"
            break
        }
    }
    if {$kind ne "port" || $item ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $kind $item"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    dict set lengths $chain $length
    incr chained $length
}
report chains [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] \
    "lengths [dict values $lengths], $chained of $scan_flops flops chained, faults: [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : {none}}]"

foreach {domain chains} {clk_core {0 1 2 3 4 5} clk_cfg {6 7}} {
    set values [lmap chain $chains {dict get $lengths $chain}]
    set longest  [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    report balance_$domain [expr {$longest > 0 && $longest <= 1.1 * $shortest}] \
        "chain lengths $shortest to $longest (within 10%)"
}

# ------------------------------------------------------------------------------
# Decap cells
# ------------------------------------------------------------------------------

# The routed layout keeps the 1.2 nF that decap.tcl placed before routing.
if {$stage eq "routed"} {
    set decap_ff [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]
    set decaps   0
    set loose    0
    set total_ff 0.0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[dict exists $decap_ff $cell]} {
            incr decaps
            set total_ff [expr {$total_ff + [dict get $decap_ff $cell]}]
            if {[$inst getPlacementStatus] ne "FIRM"} {
                incr loose
            }
        }
    }
    report decap [expr {$total_ff >= 1.2e6 && $loose == 0}] \
        [format "%d cells, %.3f nF (at least 1.2), %d not fixed" $decaps [expr {$total_ff / 1e6}] $loose]
}

if {$failures} {
    exit 1
}
