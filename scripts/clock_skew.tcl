# ==============================================================================
# clock_skew.tcl : register clock latency by lane and gated branch
# ==============================================================================

# usage: openroad -no_init -exit clock_skew.tcl
#   FDC_SKEW_ODB   database with a built clock tree
#   FDC_SKEW_SPEF  optional: slow corner parasitics; without it, parasitics
#                  are estimated from placement
#
# Latency is the mean of early and late arrival at each register's clock
# pin at the slow corner, as the port budgets count it.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(FDC_SKEW_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $platform/setRC.tcl
if {[info exists ::env(FDC_SKEW_SPEF)]} {
    read_spef $::env(FDC_SKEW_SPEF)
} else {
    estimate_parasitics -placement
}

# The clock gate or port that heads a register's branch
proc branch_head {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return "port"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            return [$inst getName]
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return "deep"
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    return [format "%6d  %7.3f  %7.3f  %7.3f  %7.3f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# Latency of every register
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set by_lane   [dict create]
set by_branch [dict create]
set by_clock  [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set seconds [lindex [dict values $corners] 0]
        set latency [expr {$seconds * 1e9}]
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set name  [[$iterm getInst] getName]
        set lane  other
        regexp {^u_lane([0-3])} $name -> lane
        if {[string match *RM_IHPSG13* [[[$iterm getInst] getMaster] getName]]} {
            set lane "macros"
        }
        dict lappend by_clock $clock $latency
        dict lappend by_lane "$clock $lane" $latency
        dict lappend by_branch "$clock [branch_head $iterm]" $latency
    }
}

puts "skew: group                                        sinks      min     mean      max   spread (ns)"
dict for {key values} $by_clock {
    puts [format "skew: clock %-40s %s" $key [spread $values]]
}
foreach key [lsort [dict keys $by_lane]] {
    puts [format "skew: lane  %-40s %s" $key [spread [dict get $by_lane $key]]]
}
foreach key [lsort [dict keys $by_branch]] {
    puts [format "skew: branch %-39s %s" $key [spread [dict get $by_branch $key]]]
}

# ------------------------------------------------------------------------------
# Earliest and latest registers
# ------------------------------------------------------------------------------

if {[info exists ::env(FDC_SKEW_LIST)]} {
    set sinks {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {$clock eq "clk_core"} {
                lappend sinks [list [expr {[lindex [dict values $corners] 0] * 1e9}] $clock [get_full_name $pin]]
            }
        }
    }
    set sinks [lsort -real -index 0 $sinks]
    foreach sink [concat [lrange $sinks 0 $::env(FDC_SKEW_LIST)-1] [lrange $sinks end-[expr {$::env(FDC_SKEW_LIST) - 1}] end]] {
        lassign $sink latency clock pin
        puts [format "sink: %7.3f  %-8s %s" $latency $clock $pin]
    }
}
