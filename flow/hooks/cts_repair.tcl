# ==============================================================================
# cts_repair.tcl : constraints on the built tree, setup and hold repair
# ==============================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
source $::env(FDC_SDC_FILE)

# The flow repairs hold for both modes in one pass: with scan_en free, the
# shift paths (flop to next scan input) are timed beside the functional ones.
# scan_mode stays at 0, since in test mode the reset ports reach the flops
# and outputs through the synchronizers' bypass, which shift mode does not
# time. Sign-off holds both controls by each mode's case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf of the ungated register tree
# (named after the root net with _regs) that has a free load, so the SRAM
# is clocked with the registers around it. A leaf further than 100 um away
# drives a buffer of its own at the pin. The read path (clock to data out,
# 5.5 ns slow) binds, while the address and control inputs have about 1 ns
# to spare, so no skew either way is wanted.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clock_buf [[ord::get_db] findMaster sg13g2_buf_4]
foreach entry $::fdc_sram_clocks {
    lassign $entry inst_name net_name
    set pin     [[$block findInst $inst_name] findITerm A_CLK]
    set pin_box [$pin getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf [$block getInsts] {
        if {![regexp "^clkbuf_leaf_\[0-9\]+_${net_name}_regs\$" [$leaf getName]]} {
            continue
        }
        if {[llength [[[$leaf findITerm X] getNet] getITerms]] > 8} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_repair: no leaf of ${net_name}_regs with a free load for $inst_name"
    }

    set leaf_net [[$best findITerm X] getNet]
    if {$best_distance > 100 * $dbu} {
        set name   "[file dirname $inst_name]/sram_clkbuf"
        set buffer [odb::dbInst_create $block $clock_buf $name]
        set net    [odb::dbNet_create $block "[file dirname $inst_name]/sram_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm X] connect $net
        set macro_box [[$block findInst $inst_name] getBBox]
        if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
            set buffer_y [expr {[$macro_box yMin] - 20 * $dbu}]
        } else {
            set buffer_y [expr {[$macro_box yMax] + 16 * $dbu}]
        }
        $buffer setLocation $pin_x $buffer_y
        $buffer setPlacementStatus PLACED
        $pin connect $net
    } else {
        $pin connect $leaf_net
    }
    puts [format "cts_repair: %s/A_CLK from %s, %.0f um away" $inst_name [$best getName] \
              [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Registers far from their tree node
# ------------------------------------------------------------------------------

# The tree builder hangs some registers on an upper node of the tree
# instead of a leaf. Run 18 had u_combiner/lane_enable[3] 530 um from its
# node, which gave its clock pin 303 ps of slew at the typical corner, twice
# the limit. A register more than 100 um from an upper node moves to the
# nearest leaf of the same tree where that leaf is nearer; a leaf that
# then drives more than 8 is split below.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
        dict lappend leaves $tree $inst
    }
}
set moved_sinks 0
foreach node [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$node getName] -> tree] || ![dict exists $leaves $tree]} {
        continue
    }
    lassign [$node getLocation] node_x node_y
    foreach iterm [clock_loads [[$node findITerm X] getNet]] {
        set sink [$iterm getInst]
        if {![string match sg13g2_*df* [[$sink getMaster] getName]]} {
            continue
        }
        lassign [pin_centre $iterm] pin_x pin_y
        if {abs($pin_x - $node_x) + abs($pin_y - $node_y) <= 100 * $dbu} {
            continue
        }
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $tree] {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance >= abs($pin_x - $node_x) + abs($pin_y - $node_y)} {
            continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
        incr moved_sinks
        puts [format "cts_repair: %s from %s to %s, %.0f um away" [$sink getName] [$node getName] \
                  [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}
puts "cts_repair: $moved_sinks registers moved to leaves"

# ------------------------------------------------------------------------------
# Tree nodes over the fanout limit
# ------------------------------------------------------------------------------

# The cells' Liberty allows a fanout of 8, clock buffers included. Where the
# tree builder merged two levels of a gated branch's H-tree (run 18, lane
# 3's accumulator gate, two buffers driving 16 each), each overloaded node
# gets sibling buffers on the same input net, and its loads are shared out
# among them in groups of 8 by position.
set split_nodes 0
foreach node [$block getInsts] {
    if {![string match clkbuf_* [$node getName]]} {
        continue
    }
    set net   [[$node findITerm X] getNet]
    set loads [clock_loads $net]
    if {[llength $loads] <= 8} {
        continue
    }
    set points {}
    foreach iterm $loads {
        lappend points [concat [pin_centre $iterm] [list $iterm]]
    }
    set points [lsort -integer -index 0 $points]
    set input_net [[$node findITerm A] getNet]
    for {set group 1} {$group * 8 < [llength $points]} {incr group} {
        set name    "[$node getName]_split$group"
        set sibling [odb::dbInst_create $block [$node getMaster] $name]
        set branch  [odb::dbNet_create $block "[$net getName]_split$group"]
        $branch setSigType CLOCK
        [$sibling findITerm A] connect $input_net
        [$sibling findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        set members [lrange $points [expr {$group * 8}] [expr {$group * 8 + 7}]]
        foreach point $members {
            lassign $point pin_x pin_y iterm
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $pin_x
            incr sum_y $pin_y
        }
        $sibling setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $sibling setPlacementStatus PLACED
    }
    incr split_nodes
    puts "cts_repair: [$node getName] drove [llength $loads] loads, split in [expr {($group)}]"
}
puts "cts_repair: $split_nodes tree nodes split for fanout"
estimate_parasitics -placement

# Lone registers, far leaves and branch delays
if {[info exists ::env(FDC_TREE_FIX)] && $::env(FDC_TREE_FIX) ne ""} {
    source [file join [file dirname [info script]] cts_rebalance.tcl]
}

# ------------------------------------------------------------------------------
# Tree as built
# ------------------------------------------------------------------------------

report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Paths into and out of the SRAMs decide whether their clock pins should be
# skewed: one side must have the slack that the other lacks.
set macro_inputs [get_pins -hierarchical {*u_macro/A_ADDR* *u_macro/A_DIN* *u_macro/A_MEN *u_macro/A_WEN *u_macro/A_REN}]
set macro_clocks [get_pins -hierarchical *u_macro/A_CLK]
report_checks -path_delay max -to $macro_inputs -group_path_count 3 -format end -digits 3
report_checks -path_delay max -from $macro_clocks -group_path_count 3 -format end -digits 3
report_checks -path_delay min -to $macro_inputs -group_path_count 3 -format end -digits 3
report_checks -path_delay max -from $macro_clocks -format full_clock_expanded -digits 3

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -setup -hold \
    -setup_margin $::env(FDC_SETUP_MARGIN) \
    -hold_margin  $::env(FDC_HOLD_MARGIN) \
    -repair_tns 100 -skip_last_gasp -verbose
source [file join [file dirname [info script]] rebuffer_chains.tcl]

# Buffering again would string new chains (run 11), so the paths that the
# removal exposed are repaired by sizing and pin swaps only.
repair_timing -setup -setup_margin $::env(FDC_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
    -sequence "unbuffer,sizeup,swap"

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# Tree buffers and repair cells join the supply nets here.
global_connect
