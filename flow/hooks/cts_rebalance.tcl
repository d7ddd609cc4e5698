# ==============================================================================
# cts_rebalance.tcl : clock tree branches balanced after the builder
# ==============================================================================

# Every arrival here is the flow session's own: placement wires, both
# corners and the SDC's derates, so the slow corner decides.

namespace eval fdc_tree {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    variable count 0
}

proc fdc_tree::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc fdc_tree::centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fdc_tree::arrival {iterm} {
    set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        return ""
    }
    return $value
}

proc fdc_tree::is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc fdc_tree::is_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# Input pins on a net, without the driver, antenna cells and fillers
proc fdc_tree::loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend result $iterm
    }
    return $result
}

proc fdc_tree::hpwl {points} {
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($fdc_tree::dbu)}]
}

# Register clock pins below a net, through buffers. A gate heads a branch of
# its own, and a macro pin is not a register.
proc fdc_tree::registers_below {net} {
    set result {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_gate $inst]} {
            continue
        }
        if {[is_buffer $inst]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend result {*}[registers_below $out]
            }
        } elseif {![regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
            lappend result $iterm
        }
    }
    return $result
}

proc fdc_tree::mean_arrival {iterms} {
    set sum 0.0
    set timed 0
    foreach iterm $iterms {
        set value [arrival $iterm]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr timed
        }
    }
    return [expr {$timed ? $sum / $timed : ""}]
}

# A new clock buffer between a driving net and some of its loads
proc fdc_tree::new_buffer {master name driving_net members x y} {
    variable block
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driving_net
    [$buffer findITerm X] connect $net
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A buffer taken out: its loads join its input net
proc fdc_tree::bypass {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [loads $out_net] {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc fdc_tree::driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [centre $driver]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {0 0}
}

# ------------------------------------------------------------------------------
# Registers beside leaf buffers
# ------------------------------------------------------------------------------

# Registers hung on an upper node pass one level fewer than their
# neighbours, so they get a buf_4 leaf of their own.
proc fdc_tree::solo {} {
    variable block
    variable count
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set made 0
    foreach node [$block getInsts] {
        if {!([string match clkbuf_* [$node getName]] && [is_buffer $node]) && ![is_gate $node]
            || [string match clkbuf_leaf_* [$node getName]]} {
            continue
        }
        set out [$node findITerm [expr {[is_gate $node] ? "GCLK" : "X"}]]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        set buffers 0
        set registers {}
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [string match clkbuf_* [$inst getName]] || [is_gate $inst]} {
                incr buffers
            } elseif {[is_buffer $inst]} {
                continue
            } elseif {![[$inst getMaster] isBlock] && ![regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
                lappend registers $iterm
            }
        }
        if {$buffers == 0 || [llength $registers] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
            lassign [centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set sinks [llength $registers]
        new_buffer $master "clkbuf_solo_[incr count]" $net $registers [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        incr made
        puts "cts_rebalance: [$node getName] drove $sinks registers beside $buffers buffers, leaf clkbuf_solo_$count added"
    }
    puts "cts_rebalance: $made leaves added for registers on upper nodes"
}

# ------------------------------------------------------------------------------
# Leaves on the nearest node of their level
# ------------------------------------------------------------------------------

# Under a fanout limit the builder halves every region of its H-tree by
# cluster count, so where clusters crowd one side, nodes of the other half
# take leaves from far across (bottom nets of 1.2 mm in lane 2's path
# tree). A leaf moves to the nearest node of its tree and level with a free
# load where that is gain_um nearer, unless the node's net would pass
# limit_um of half-perimeter.
proc fdc_tree::regroup {gain_um limit_um} {
    variable block
    variable dbu

    # Nodes by tree and level
    set nodes [dict create]
    set leaf_of [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_([0-9]+)_[0-9]+_(?:[0-9]+_|_f_)(.+)$} [$inst getName] -> level tree] || ![is_buffer $inst]
            || $tree in {clk_core clk_cfg}} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set leaves {}
        foreach iterm [loads $net] {
            if {[regexp {^clkbuf_(leaf|solo)_} [[$iterm getInst] getName]]} {
                lappend leaves $iterm
            }
        }
        if {[llength $leaves]} {
            dict lappend nodes [list $tree $level] $inst
            foreach iterm $leaves {
                dict set leaf_of [pin_name $iterm] [list $iterm $inst [list $tree $level]]
            }
        }
    }

    # Farthest leaves first
    set candidates {}
    dict for {name entry} $leaf_of {
        lassign $entry iterm node key
        lassign [centre $iterm] x y
        lassign [$node getLocation] node_x node_y
        lappend candidates [list [expr {abs($x - $node_x) + abs($y - $node_y)}] $iterm $node $key]
    }
    set moved 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate distance iterm node key
        lassign [centre $iterm] x y
        set best ""
        foreach other [dict get $nodes $key] {
            set other_net [[$other findITerm X] getNet]
            if {$other eq $node || [llength [loads $other_net]] >= 8} {
                continue
            }
            lassign [$other getLocation] other_x other_y
            set reach [expr {abs($x - $other_x) + abs($y - $other_y)}]
            set points [list [list $x $y] [list $other_x $other_y]]
            foreach load [loads $other_net] {
                lappend points [centre $load]
            }
            if {[hpwl $points] > $limit_um} {
                continue
            }
            if {$best eq "" || $reach < [lindex $best 1]} {
                set best [list $other $reach]
            }
        }
        if {$best eq "" || [lindex $best 1] > $distance - $gain_um * $dbu} {
            continue
        }
        if {[llength [loads [[$node findITerm X] getNet]]] <= 1} {
            continue
        }
        $iterm disconnect
        $iterm connect [[[lindex $best 0] findITerm X] getNet]
        incr moved
        puts [format "cts_rebalance: %s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
                  [$node getName] [expr {$distance / double($dbu)}] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
    }
    puts "cts_rebalance: $moved leaves moved to a nearer node of their level"
}

# ------------------------------------------------------------------------------
# Leaves at the end of long nets
# ------------------------------------------------------------------------------

# A buf_4 leaf behind a long net sees a slow edge and adds about 0.07 ns
# more than elsewhere, so it becomes a buf_8.
proc fdc_tree::bigleaf {limit_um} {
    variable block
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set made 0
    foreach leaf [$block getInsts] {
        if {![regexp {^clkbuf_(leaf|solo)_} [$leaf getName]] || [[$leaf getMaster] getName] ne "sg13g2_buf_4"} {
            continue
        }
        set net [[$leaf findITerm A] getNet]
        set points [list [centre [$net getFirstOutput]]]
        foreach load [loads $net] {
            lappend points [centre $load]
        }
        if {[hpwl $points] > $limit_um} {
            $leaf swapMaster $master
            incr made
        }
    }
    puts "cts_rebalance: $made leaves on nets over $limit_um um made buf_8"
}

# ------------------------------------------------------------------------------
# Branch delay chains
# ------------------------------------------------------------------------------

# The builder's balancer reads each branch once, before its own delay
# buffers take load off the nets above, and so puts too many ahead of the
# accumulator and timebase gates. Its buffers are taken out, and each net's
# branches share one buf_4 chain instead, measured again after every change.

# Branch roots of a clock: its gates and the register trees' top buffers,
# each with the pin where its delay chain goes.
proc fdc_tree::roots {port} {
    variable block
    set result {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                lappend result [list $inst $iterm [[$inst findITerm GCLK] getNet]]
            } elseif {[is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {[regexp {^clkbuf_0_.+_regs(_split[0-9]+)?$} [$inst getName]]} {
                    lappend result [list $inst $iterm $out]
                } elseif {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $result
}

# One buf_4 chain from a driving net, shared by its branches, each of which
# leaves after its own number of stages
proc fdc_tree::build_chain {net entries wants clock} {
    variable count
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    lassign [driver_location $net] start_x start_y
    set stages 0
    foreach want $wants {
        set stages [expr {max($stages, $want)}]
    }
    set made {}
    for {set k 1} {$k <= $stages} {incr k} {
        set members {}
        set sum_x 0
        set sum_y 0
        foreach entry $entries want $wants {
            if {$want >= $k} {
                lappend members $entry
                lassign [centre $entry] x y
                incr sum_x $x
                incr sum_y $y
            }
        }
        set end_x [expr {$sum_x / [llength $members]}]
        set end_y [expr {$sum_y / [llength $members]}]
        set x [expr {$start_x + ($end_x - $start_x) * $k / ($stages + 1)}]
        set y [expr {$start_y + ($end_y - $start_y) * $k / ($stages + 1)}]
        set buffer [new_buffer $master "delaybuf_fdc_[incr count]_$clock" $net $members $x $y]
        set net [[$buffer findITerm X] getNet]
        lappend made $buffer
    }
    return $made
}

proc fdc_tree::chains {} {
    variable block
    set removed 0
    foreach inst [$block getInsts] {
        if {[regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]] && [is_buffer $inst]} {
            bypass $inst
            incr removed
        }
    }
    puts "cts_rebalance: $removed delay buffers of the builder taken out"

    # Branches and their driving nets
    set branches {}
    foreach clock {clk_core clk_cfg} {
        foreach root [roots $clock] {
            lassign $root inst entry out
            set registers [registers_below $out]
            if {[llength $registers]} {
                lappend branches [list $clock $inst $entry $registers [[$entry getNet] getName]]
            }
        }
    }
    set groups [dict create]
    set wants [dict create]
    foreach branch $branches {
        lassign $branch clock inst entry registers net_name
        dict lappend groups [list $clock $net_name] [$inst getName]
        dict set wants [$inst getName] 0
    }
    # The slowest branch of each clock sets the target and keeps no chain.
    # A stage counts at the delay its chain showed so far, 0.1 ns before the
    # first. Branches on one net pull each other, so the passes stop at six.
    set chains [dict create]
    set built $wants
    set anchors [dict create]
    set alone [dict create]
    for {set pass 1} {$pass <= 6} {incr pass} {
        estimate_parasitics -placement
        set means [dict create]
        foreach branch $branches {
            lassign $branch clock inst entry registers
            dict set means [$inst getName] [mean_arrival $registers]
        }
        if {$pass == 1} {
            set alone $means
            foreach branch $branches {
                lassign $branch clock inst
                set name [$inst getName]
                if {![dict exists $anchors $clock] ||
                    [dict get $means $name] > [dict get $means [dict get $anchors $clock]]} {
                    dict set anchors $clock $name
                }
            }
        }
        set worst 0.0
        set changed 0
        foreach branch $branches {
            lassign $branch clock inst entry registers
            set name [$inst getName]
            set anchor [dict get $anchors $clock]
            if {$name eq $anchor} {
                continue
            }
            set behind [expr {[dict get $means $anchor] - [dict get $means $name]}]
            set worst [expr {max($worst, abs($behind))}]
            set stages [dict get $wants $name]
            set stage [expr {$stages > 0 ? ([dict get $means $name] - [dict get $alone $name]) / $stages : 0.10}]
            set stage [expr {max($stage, 0.05)}]
            if {abs($behind) < 0.5 * $stage} {
                continue
            }
            set want [expr {max(0, $stages + int(round($behind / $stage)))}]
            if {$want != $stages} {
                dict set wants $name $want
                incr changed
            }
        }
        puts [format "cts_rebalance: pass %d, clk_core %.3f ns (%s), clk_cfg %.3f ns (%s), furthest branch %.3f ns off, %d chains changed" \
                  $pass [dict get $means [dict get $anchors clk_core]] [dict get $anchors clk_core] \
                  [dict get $means [dict get $anchors clk_cfg]] [dict get $anchors clk_cfg] $worst $changed]
        if {$changed == 0 || $pass == 6} {
            break
        }
        # Chains rebuilt
        set built $wants
        dict for {key names} $groups {
            lassign $key clock net_name
            if {[dict exists $chains $key]} {
                foreach buffer [dict get $chains $key] {
                    bypass $buffer
                }
            }
            set entries {}
            set group_wants {}
            foreach branch $branches {
                if {[[lindex $branch 1] getName] in $names} {
                    lappend entries [lindex $branch 2]
                    lappend group_wants [dict get $wants [[lindex $branch 1] getName]]
                }
            }
            set net [[lindex $entries 0] getNet]
            dict set chains $key [build_chain $net $entries $group_wants $clock]
        }
    }
    estimate_parasitics -placement
    set added 0
    dict for {key made} $chains {
        incr added [llength $made]
    }
    foreach branch $branches {
        lassign $branch clock inst entry registers
        puts [format "cts_rebalance: %s %s, %d registers, %d stages, mean %.3f ns" $clock [$inst getName] \
                  [llength $registers] [dict get $built [$inst getName]] [mean_arrival $registers]]
    }
    puts "cts_rebalance: $added delay buffers in shared chains"
}

# ------------------------------------------------------------------------------
# Sections named by FDC_TREE_FIX
# ------------------------------------------------------------------------------

if {"solo" in $::env(FDC_TREE_FIX)} {
    fdc_tree::solo
}
if {"regroup" in $::env(FDC_TREE_FIX)} {
    fdc_tree::regroup $::env(FDC_TREE_REGROUP_UM) $::env(FDC_TREE_LEAF_NET_UM)
}
if {"bigleaf" in $::env(FDC_TREE_FIX)} {
    fdc_tree::bigleaf $::env(FDC_TREE_LEAF_NET_UM)
}
if {"chains" in $::env(FDC_TREE_FIX)} {
    fdc_tree::chains
}
estimate_parasitics -placement
