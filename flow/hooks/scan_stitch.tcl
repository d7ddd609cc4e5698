# ==============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ==============================================================================

# Chains 0 to 5 take the clk_core flops and chains 6 and 7 the clk_cfg flops,
# so no chain mixes domains. Each domain's flops are ordered along a
# serpentine through horizontal strips and cut into chains of equal length.
# A chain must not end on a synchronizer's first stage, so such a flop at a
# chain's end changes place with its neighbour. Each scan output port gets a
# buffer from its chain's last flop in place of the RTL's tie cell.

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set strip      [expr {round(40.0 * $dbu)}]
set chain_plan [dict create clk_core {0 1 2 3 4 5} clk_cfg {6 7}]

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# The clock port behind a pin, through clock gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next $input
            }
        }
        if {$next eq ""} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

set flops [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set tie_cells {}

foreach domain {clk_core clk_cfg} {
    # Serpentine order: strips from south to north, alternating direction
    set ordered {}
    foreach entry [dict get $flops $domain] {
        lassign $entry inst x y
        set band [expr {$y / $strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
        lindex $entry 2
    }]

    set chains [dict get $chain_plan $domain]
    set count  [llength $ordered]
    set first  0
    set index  0
    foreach chain $chains {
        incr index
        set last [expr {($count * $index) / [llength $chains] - 1}]
        set members [lrange $ordered $first $last]

        if {[string match *stage1* [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        # Scan input port to the first flop through a buffer, each Q to the
        # next flop. A port that the flow has already buffered keeps it.
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous ""
        foreach iterm [$port_net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set previous [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$previous eq ""} {
            set buffer   [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_in_buffer_$chain]
            set previous [odb::dbNet_create $block scan_in_buffered_$chain]
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm X] connect $previous
            $buffer setLocation {*}[[lindex $members 0] getLocation]
            $buffer setPlacementStatus PLACED
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # Last flop to the scan output port through a buffer
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] {
            lappend tie_cells [[$iterm getInst] getName]
            $iterm disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED

        puts [format "scan_stitch: chain %d %-8s %5d flops" $chain $domain [llength $members]]
        set first [expr {$last + 1}]
    }
}

# Tie cells that only fed the scan outputs, removed in name order. Sorted
# handles follow heap addresses, which shift with the clone's path, and the
# order of removal sets the ids that the resizer's new buffers reuse.
foreach name [lsort -unique $tie_cells] {
    set inst [$block findInst $name]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
