# ==============================================================================
# eco_round.tcl : timing ECO round on the routed base
# ==============================================================================

# usage: openroad -exit eco_round.tcl
#   FDC_ROUND_START  routed database that the round starts from
#   FDC_ROUND_SPEF   its parasitics per corner as slow=FILE,fast=FILE, from
#                    extract_corners.tcl
#   FDC_ROUND_OUT    folder that receives 6_1_fill.odb and 6_1_fill.sdc
#   FDC_ROUND_SETUP  setup margin (ns)
#   FDC_CORE_PERIOD  7.25 for the ECO revision
#
# The round sizes gates and buffers up and moves buffers; it adds no cell
# and changes no connection. Each edit is timed on the extracted wires: a
# resized cell's nets keep them, and only the nets of a moved buffer are
# estimated from their Steiner trees. repair_timing is not used: on a
# routed design it estimates every net that it touches, in trials too,
# from the global routes; after two size changes it read lane 2 at
# -0.209 ns, where the extracted wires read -0.028 ns (run 17).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set fillers  {sg13g2_fill_1 sg13g2_fill_2}
set margin   $::env(FDC_ROUND_SETUP)
set out      $::env(FDC_ROUND_OUT)
file mkdir $out

# The cells' Liberty as the flow and sign-off read it; the SRAM's from the
# kit, whose output load limit the platform's copy misstates.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib

read_db $::env(FDC_ROUND_START)
source  $platform/setRC.tcl
source  [file join [file dirname [info script]] fastroute.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. constraints func.sdc]

# ------------------------------------------------------------------------------
# State of the start database
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
source [file join [file dirname [info script]] reroute.tcl]
set nets_before [net_snapshot $block]

remove_fill_cells $block

proc inst_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_state $inst]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets of moved buffers, which are estimated after every reading of the
# extracted wires
set estimated {}
proc read_extracted {} {
    foreach entry [split $::env(FDC_ROUND_SPEF) ,] {
        lassign [split $entry =] corner file
        read_spef -corner $corner $file
    }
    foreach net $::estimated {
        est::estimate_parasitic_net $net
    }
    sta::delays_invalid
}

estimate_parasitics -placement
read_extracted

puts "eco_round: start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin \
    -format end -digits 3

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] upsize_paths.tcl]

# ------------------------------------------------------------------------------
# Buffers moved to their drivers
# ------------------------------------------------------------------------------

# A gate with no larger size that drives one distant buffer over a long
# wire, such as an o21ai_1 on lane 2's rotator, gains most when the buffer
# stands next to it and drives the wire itself. The buffer is placed beside
# its driver and legalized later; a move that gains less than 5 ps under
# the margin, lowers the worst slack, takes hold under min_hold or adds a
# slew or load miss is taken back.
#
# setOrient keeps a cell's origin, so a flip between R0 and MX alone moves
# its box by a row. Every move here sets the orientation first and the
# location after it. In run 25 a failed trial of place22137, taken back in
# the other order, left it a row up. The legalizer moved it back and the
# global router rerouted its input net from Metal5 to Metal3, which cost
# lane 2's rotator path 0.075 ns.
set moved_buffers [dict create]
set tried {}
for {set step 0} {$step < 10} {incr step} {
    set pins {}
    set candidates {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                     -slack_max $margin -sort_by_slack] {
        lappend pins [$end pin]
        if {$candidates ne ""} {
            continue
        }
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            set net  [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[$inst getName] in $tried || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [$net getSigType] eq "CLOCK"
                || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            lassign [$inst getLocation] x y
            lassign [$driver getLocation] driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * [$block getDbUnitsPerMicron]} {
                lappend candidates [list $inst $driver $cell]
            }
        }
    }
    if {$candidates eq ""} {
        break
    }

    foreach candidate $candidates {
        lassign $candidate inst driver cell
        lappend tried [$inst getName]
        set base_shortfall [shortfall $pins $margin]
        set base_worst     [worst_slack -max]
        set base_limits    [limit_misses]
        set location       [$inst getLocation]
        set orient         [$inst getOrient]
        lassign [$driver getLocation] driver_x driver_y
        $inst setOrient [$driver getOrient]
        $inst setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
        set nets [get_nets -of_objects [get_pins -of_objects $cell]]
        foreach net $nets {
            est::estimate_parasitic_net $net
        }
        sta::delays_invalid
        set gain [expr {[shortfall $pins $margin] - $base_shortfall}]
        if {$gain > 0.005 && [worst_slack -max] >= $base_worst - 1e-4
            && [worst_slack -min] >= $min_hold && [limit_misses] <= $base_limits} {
            lappend estimated {*}$nets
            dict set moved_buffers [$inst getName] [list $location $orient]
            puts [format "eco_round: %s moved beside %s, %.3f ns gained under the margin, worst %.3f ns" \
                      [$inst getName] [$driver getName] $gain [worst_slack -max]]
            break
        }
        $inst setOrient $orient
        $inst setLocation {*}$location
        read_extracted
    }
}

set first_sizing $sized
if {[dict size $moved_buffers]} {
    source [file join [file dirname [info script]] upsize_paths.tcl]
}
set sized [dict merge $sized $first_sizing]

puts "eco_round: [dict size $sized] cells sized up, [dict size $moved_buffers] buffers moved; before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin \
    -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Edits made again for the router
# ------------------------------------------------------------------------------

# Each size change and move notifies the global router. repair_timing on a
# fully routed database (run 17) opens that notification without building
# the router's net table, and its first size change stopped with a
# segmentation fault in GlobalRouter::addDirtyNet; global_route
# -start_incremental builds the table. The edits are taken back and made
# again once it is open, so that the router reroutes the nets of the cells
# that changed and not those of every trial.
if {[dict size $sized] + [dict size $moved_buffers] == 0} {
    puts "eco_round: nothing to change"
    filler_placement $fillers
    global_connect
    write_db  $out/6_1_fill.odb
    write_sdc -no_timestamp $out/6_1_fill.sdc
    exit
}

set edits {}
dict for {name cell} $sized {
    set inst [$block findInst $name]
    lappend edits [list $inst [[$inst getMaster] getName]]
    replace_cell $name $cell
}
dict for {name place} $moved_buffers {
    set inst [$block findInst $name]
    lappend edits [list $inst [$inst getLocation] [$inst getOrient]]
    lassign $place location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
}
global_route -start_incremental
foreach edit $edits {
    lassign $edit inst first second
    if {$second eq ""} {
        replace_cell [$inst getName] $first
    } else {
        $inst setOrient $second
        $inst setLocation {*}$first
    }
}

# ------------------------------------------------------------------------------
# Legalize changed cells only
# ------------------------------------------------------------------------------

# Every other cell must stand exactly as it stood. The legalizer would
# move one that does not, and the global router would reroute its nets.
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && ![dict exists $sized $name]
        && ![dict exists $moved_buffers $name] && [dict get $insts_before $name] ne [inst_state $inst]} {
        lappend strays "$name [dict get $insts_before $name] -> [inst_state $inst]"
    }
}
if {[llength $strays]} {
    puts "eco_round: FAIL [llength $strays] cells changed outside the round's edits"
    foreach stray $strays {
        puts "eco_round: changed $stray"
    }
    exit 1
}

# Cells that the round left as they were are locked, so the legalizer moves
# only the resized and moved ones; each is PLACED again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $insts_before $name] eq [inst_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        incr added
        continue
    }
    lassign [dict get $insts_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
puts "eco_round: $added added, $resized resized, $moved moved"

# ------------------------------------------------------------------------------
# Reroute what changed
# ------------------------------------------------------------------------------

# The wires of every net whose pins changed or moved are destroyed while
# the incremental mode is open, and closing it routes only those nets
# globally; every other net keeps its global route. The detailed router
# then routes the nets without wires. Rerouted long nets can break the
# antenna rules again, so antenna repair and detailed routing repeat up to
# three times. The base's rounds route every net globally again
# (reroute_changed in reroute.tcl); on run 22's base that and this form
# rerouted the same number of nets, and this one left lane 2's rate_flag
# 0.019 ns better.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "reroute: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/6_0_round_drc.rpt -verbose 0
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $out/6_0_round_drc.rpt -verbose 0
}

filler_placement $fillers
global_connect

write_db  $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc

# check_placement stops with a Tcl error when it reports what it finds in
# this release; sign-off's placement check judges the layout.
if {[catch {check_placement} message]} {
    puts "eco_round: check_placement: $message"
}
check_antennas
