# ==============================================================================
# timing_round.tcl : timing repair round on a routed database
# ==============================================================================

# usage: openroad -exit timing_round.tcl
#   FDC_ROUND_START  routed database that the round starts from
#   FDC_ROUND_SPEF   its parasitics per corner as slow=FILE,fast=FILE, from
#                    extract_corners.tcl
#   FDC_ROUND_OUT    folder that receives 6_1_fill.odb and 6_1_fill.sdc
#   FDC_ROUND_SETUP  setup margin (ns)
#   FDC_CORE_PERIOD  clk_core's period (ns); the base's 7.5 without it
#
# The base's finish stage ends with one round at 7.5 ns, on the wires that
# its repair stage routed, and make close adds a second. The ECO revision
# has a round of its own (eco_round.tcl).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set fillers  {sg13g2_fill_1 sg13g2_fill_2}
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

set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The extracted wires are read over placement estimates, so a net that the
# round changes is estimated from its Steiner tree. The global router
# stays out of the repair: with its incremental mode open, the resizer
# stopped on the stale routes of a database read afresh (RSZ-0074,
# GRT-0703).
estimate_parasitics -placement

foreach entry [split $::env(FDC_ROUND_SPEF) ,] {
    lassign [split $entry =] corner file
    read_spef -corner $corner $file
}

puts "timing_round: start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# scan_en is freed so that hold repair sees the shift paths beside the
# functional ones, as in the base flow's repair, and scan_mode for the slew
# and load repair only, since held at 0 it is passed over by buffering.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Setup is mended by sizing, pin swaps and cloning only: buffering moves
# strung repair buffers in series in the repair stage (run 16) and
# stopped on an unreadable route in a trial round (GRT-0703). On a fully
# routed database repair_timing times on the routes and registers the
# global router's change callback without its net table, and its first
# size change stops with a segmentation fault (GlobalRouter::addDirtyNet,
# run 17 at 7.25 ns). In the base's rounds so far either repair_design
# added a buffer first, which leaves the database not fully routed and the
# resizer on placement estimates, or no endpoint was under the margin. A
# round that met a setup miss with nothing added first would stop there,
# which is why the ECO rounds do not use repair_timing.
repair_timing -setup -setup_margin $::env(FDC_ROUND_SETUP) -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

# Hold buffers at the SRAMs' inputs can break their slew limit, so slew
# and load are repaired again, and setup after that.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(FDC_ROUND_SETUP) -repair_tns 100 -skip_last_gasp -skip_buffering

set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Slew and load left over
# ------------------------------------------------------------------------------

# repair_design passed over two nets of run 17's base, which sign-off then
# failed: a buf_1 driving 327 fF and a hold delay cell driving an SRAM data
# input at 0.68 ns. A driver still over a limit is sized up; a driver with
# no larger size, such as a delay cell, gets a buf_2 at the pin that is over.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $pins]
}

set buffered 0
set sized    0
foreach name [limit_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
        continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    set larger ""
    if {[regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        foreach candidate {2 4 8 16} {
            if {$candidate > $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
                set larger ${family}_$candidate
                break
            }
        }
    }
    if {$larger ne ""} {
        replace_cell [get_full_name $inst] $larger
        incr sized
    } elseif {[get_property $pin direction] ne "output"} {
        set iterm [sta::sta_to_db_pin $pin]
        set box   [$iterm getBBox]
        set dbu   [$block getDbUnitsPerMicron]
        set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        # Without explicit names insert_buffer stops with a segmentation
        # fault in this release.
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] \
            -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
        incr buffered
    }
}
puts "timing_round: $sized drivers sized up, $buffered pins buffered for slew and load"
report_check_types -max_slew -max_capacitance -violators

puts "timing_round: repaired, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Legalize new and resized cells only
# ------------------------------------------------------------------------------

# Cells that the round left as they were are locked, so the legalizer moves
# only the new and the resized ones; each keeps its own status afterwards.
set unlocked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        continue
    }
    lassign [dict get $insts_before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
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
    lassign [dict get $insts_before $name] master location status
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name entry} $insts_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "timing_round: $added added, $removed removed, $resized resized, $moved moved"

# ------------------------------------------------------------------------------
# Reroute what changed
# ------------------------------------------------------------------------------

reroute_changed $block $nets_before $out/6_0_round_drc.rpt

filler_placement $fillers
global_connect

write_db  $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc

# check_placement stops with a Tcl error when it reports what it finds in
# this release; sign-off's placement check judges the layout.
if {[catch {check_placement} message]} {
    puts "timing_round: check_placement: $message"
}
check_antennas
