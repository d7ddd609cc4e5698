# ==============================================================================
# timing_eco.tcl : timing round on the routed base at the raised clock
# ==============================================================================

# usage: FDC_CORE_PERIOD=7.25 openroad -exit eco/timing_eco.tcl
#   FDC_ECO_START  routed database that the round starts from
#   FDC_ECO_OUT    folder of the revision: 6_1_fill.odb, 6_1_fill.sdc and
#                  6_final.sdc are written there
#   FDC_ECO_SPEF   parasitics of the start database per corner as
#                  slow=FILE,fast=FILE, from flow/hooks/extract_corners.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set fillers  {sg13g2_fill_1 sg13g2_fill_2}
set out      $::env(FDC_ECO_OUT)
file mkdir $out

# The cells' Liberty as the flow and sign-off read it; the SRAM's from the
# kit, whose output load limit the platform's copy misstates.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib

read_db $::env(FDC_ECO_START)
source  $platform/setRC.tcl
source  [file join [file dirname [info script]] .. flow hooks fastroute.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]

# ------------------------------------------------------------------------------
# State of the start database
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_state $net]
    }
}

remove_fillers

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

foreach entry [split $::env(FDC_ECO_SPEF) ,] {
    lassign [split $entry =] corner file
    read_spef -corner $corner $file
}

puts "timing_eco: start"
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
# strung repair buffers in series in the base's repair (run 16) and
# stopped on an unreadable route here (GRT-0703).
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

# Hold buffers at the SRAMs' inputs can break their slew limit, so slew
# and load are repaired again, and setup after that.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_last_gasp -skip_buffering

set_case_analysis 0 [get_ports scan_en]

puts "timing_eco: repaired, before routing"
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
puts "timing_eco: $added added, $removed removed, $resized resized, $moved moved"

# ------------------------------------------------------------------------------
# Reroute what changed
# ------------------------------------------------------------------------------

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
puts "timing_eco: $touched nets to route again"

# The global routes are made afresh for every net, and the detailed router
# then routes the nets that have no wires and keeps the others.
global_route
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 0

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $out/eco_route_drc.rpt -verbose 0
}

filler_placement $fillers
global_connect

write_db  $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
write_sdc -no_timestamp $out/6_final.sdc

check_placement
check_antennas
