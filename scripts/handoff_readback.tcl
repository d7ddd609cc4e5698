# ==============================================================================
# handoff_readback.tcl : hand-off views under a test top, against sign-off
# ==============================================================================

# usage: openroad -no_init -exit handoff_readback.tcl
#   FDC_HANDOFF_DIR     folder of the views
#   FDC_HANDOFF_CORNER  slow, typ or fast
#   FDC_SIGNOFF_TIMING  sign-off's timing folder, whose func/CORNER/ holds
#                       effective.sdc and sta.tsv
#   FDC_CORE_PERIOD     7.25 for the ECO revision; the base's 7.5 without it
#   FDC_HANDOFF_DEFECT  optional, a bad input on which the check must fail:
#                       an output whose early clock-to-output is read 0.5 ns
#                       later than its view has it, or keep_out (typical
#                       corner), the LEF read without its footprint and with
#                       Metal2 blocked over the whole outline
#
# Writes readback_CORNER.tsv, one row for each port figure, and
# readback_CORNER.txt, the worst row of each figure, into the views folder
# (its defect/ folder for a bad input), and exits with status 1 on any
# failure. The typical session also checks the LEF.

set views    [file normalize $::env(FDC_HANDOFF_DIR)]
set corner   $::env(FDC_HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root     [file normalize [file join [file dirname [info script]] ..]]
set failures {}

set pvts [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set signoff [file normalize $::env(FDC_SIGNOFF_TIMING)]/func/[dict get $pvts $corner]
set early   $views/whitchurch_fdc_${corner}_early.lib
set abstract $views/whitchurch_fdc.lef
set report  $views

# Bad input: the LEF without its footprint and with Metal2 blocked over
# the outline, as the abstract was before the keep-out was left to the
# chip. Status 2 if there is nothing to edit.
if {[info exists ::env(FDC_HANDOFF_DEFECT)] && $::env(FDC_HANDOFF_DEFECT) eq "keep_out"} {
    set defect keep_out
    set report $views/defect
    file mkdir $report
    set lef [open $abstract r]
    set abstract $report/whitchurch_fdc.lef
    set edited [open $abstract w]
    set layer ""
    set dropped 0
    while {[gets $lef line] >= 0} {
        regexp {^\s+LAYER\s+(\S+)\s+;} $line -> layer
        regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s+;} $line -> size_x size_y
        if {$layer eq "OVERLAP" && [regexp {^\s+(LAYER|RECT)\s} $line]} {
            incr dropped
            continue
        }
        puts $edited $line
        if {[regexp {^\s+OBS} $line]} {
            puts $edited "    LAYER Metal2 ;"
            puts $edited "     RECT  0 0 $size_x $size_y ;"
        }
    }
    close $lef
    close $edited
    if {$corner ne "typ" || !$dropped} {
        puts "Error: keep_out needs the typical corner and a LEF with a footprint"
        exit 2
    }
    puts "handoff_readback: bad input, LEF without its footprint and with Metal2 over the outline"
} elseif {[info exists ::env(FDC_HANDOFF_DEFECT)]} {
    # Bad input: the early view with one output's clock-to-output tables
    # moved 0.5 ns later. Status 2 if the output is not in the view, so
    # that the bad-input run cannot pass on a wrong defect.
    set defect $::env(FDC_HANDOFF_DEFECT)
    set report $views/defect
    file mkdir $report
    set lib [open $early r]
    set early $report/whitchurch_fdc_${corner}_early.lib
    set edited [open $early w]
    set pin ""
    set table ""
    set moved 0
    while {[gets $lib line] >= 0} {
        regexp {^\s+pin\("(.+)"\)} $line -> pin
        regexp {^\s+(\w+)\(\S*\) \{} $line -> table
        if {$pin eq $defect && $table in {cell_rise cell_fall}
                && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head text tail]} {
            set line $head[join [lmap value [split $text ,] {format %.5f [expr {$value + 0.5}]}] ,]$tail
            incr moved
        }
        puts $edited $line
    }
    close $lib
    close $edited
    if {!$moved} {
        puts "Error: $defect has no clock-to-output table in the early view"
        exit 2
    }
    puts "handoff_readback: bad input, $defect early clock-to-output 0.5 ns later in $moved tables"
}

# ------------------------------------------------------------------------------
# Views under the test top
# ------------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $abstract
read_liberty $platform/lib/sg13g2_stdcell_[dict get $pvts $corner].lib
read_liberty -max $views/whitchurch_fdc_${corner}_late.lib
read_liberty -min $early
read_verilog $root/tests/cases/handoff_top.v
link_design handoff_top
read_sdc $root/tests/cases/handoff_top.sdc

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Against the specification's floorplan, section 9
if {$corner eq "typ"} {
    set master [[ord::get_db] findMaster whitchurch_fdc]
    set units  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width  [$master getWidth]
    set height [$master getHeight]
    set side   [expr {$height / 5}]
    set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]

    # Pins and supply straps
    set straps {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[lindex $box 0] ne "TopMetal1"} {
                    lappend failures "lef: supply pin $name on [lindex $box 0]"
                }
                lappend straps $box
            }
            continue
        }
        if {[string match {s[0-3]_axis_*} $name]} {
            set edge west
        } elseif {[string match {m_axis_*} $name]} {
            set edge east
        } else {
            set edge south
        }
        if {![llength $boxes]} {
            lappend failures "lef: pin $name has no shape"
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            switch $edge {
                west  { set touches [expr {$x0 == 0}] }
                east  { set touches [expr {$x1 == $width}] }
                south { set touches [expr {$y0 == 0}] }
            }
            if {!$touches || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                lappend failures "lef: pin $name on $layer off the $edge edge"
            }
        }
    }
    if {[llength $straps] < 2} {
        lappend failures "lef: no supply straps"
    }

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
    lassign $keepout k0 l0 k1 l1
    proc in_keep_out {x0 y0 x1 y1} {
        lassign $::keepout k0 l0 k1 l1
        expr {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1}
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $open_layers && [in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend failures "lef: pin [$mterm getName] in the keep-out on $layer"
                }
            }
        }
    }

    # Obstructions: open to the chip up to Metal3 in the keep-out, blocked
    # above it where the block draws its straps and fill
    set covered {}
    set blocked {}
    set footprint {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$layer eq "TopMetal2"} {
            lappend failures "lef: obstruction on $layer"
        }
        if {[[$box getTechLayer] getType] eq "OVERLAP"} {
            lappend footprint [list $x0 $y0 $x1 $y1]
            continue
        }
        if {$layer in $open_layers && [in_keep_out $x0 $y0 $x1 $y1]} {
            lappend blocked $layer
        }
        if {$x0 <= $k0 && $y0 <= $l0 && $x1 >= $k1 && $y1 >= $l1} {
            lappend covered $layer
        }
        foreach strap $straps {
            lassign $strap strap_layer s0 t0 s1 t1
            if {$strap_layer eq $layer && $x0 < $s1 && $s0 < $x1 && $y0 < $t1 && $t0 < $y1} {
                lappend failures "lef: $layer obstruction over a supply strap at x [expr {$s0 / $units}]"
            }
        }
    }
    foreach layer [lsort -unique $blocked] {
        lappend failures "lef: keep-out blocked on $layer"
    }
    foreach layer {Metal4 Metal5} {
        if {$layer ni $covered} {
            lappend failures "lef: keep-out open on $layer, where the block draws"
        }
    }

    # Footprint: the outline less the keep-out, in OVERLAP shapes that do
    # not overlap each other
    set area 0
    foreach box $footprint {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        if {[in_keep_out {*}$box]} {
            lappend failures "lef: footprint covers the keep-out"
        }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            lappend failures "lef: footprint outside the outline"
        }
        foreach other $footprint {
            lassign $other p0 q0 p1 q1
            if {$other ne $box && $x0 < $p1 && $p0 < $x1 && $y0 < $q1 && $q0 < $y1} {
                lappend failures "lef: footprint shapes overlap"
            }
        }
    }
    if {![llength $footprint]} {
        lappend failures "lef: no footprint shape, so the whole outline is the block's"
    } elseif {$area != $width * $height - ($k1 - $k0) * ($l1 - $l0)} {
        lappend failures "lef: footprint is not the outline less the keep-out"
    }

    # Placement trial on a chip floorplan. The legalizer must keep a cell in
    # each corner of the keep-out where it stands, and must move a cell that
    # stands on the footprint just west of the keep-out, which shows that it
    # sees the block. The cells go in R0 rows, as the kit's cells have no
    # symmetry in x.
    set margin 20000
    initialize_floorplan -site CoreSite \
        -die_area [list 0 0 [expr {($width + 4 * $margin) / $units}] [expr {($height + 4 * $margin) / $units}]] \
        -core_area [list [expr {$margin / $units}] [expr {$margin / $units}] \
            [expr {($width + 3 * $margin) / $units}] [expr {($height + 3 * $margin) / $units}]]
    set top [ord::get_db_block]
    lassign [[lindex [$top getRows] 0] getOrigin] row_x row_y
    set site_width [[[lindex [$top getRows] 0] getSite] getWidth]
    set block_inst [$top findInst u_fdc]
    $block_inst setOrigin $row_x $row_y
    $block_inst setPlacementStatus FIRM
    set probe_master [[ord::get_db] findMaster sg13g2_inv_1]
    set probe_width  [$probe_master getWidth]
    set square [list [expr {$row_x + $k0}] [expr {$row_y + $l0}] [expr {$row_x + $k1}] [expr {$row_y + $l1}]]
    set levels {}
    foreach row [$top getRows] {
        set box [$row getBBox]
        if {[$row getOrient] eq "R0" && [$box yMin] >= [lindex $square 1] && [$box yMax] <= [lindex $square 3]} {
            lappend levels [$box yMin]
        }
    }
    set levels [lsort -integer $levels]
    set left  [expr {$row_x + $site_width * int(ceil(double($k0) / $site_width))}]
    set right [expr {$row_x + $site_width * int(floor(double($k1 - $probe_width) / $site_width))}]
    set places [list $left [lindex $levels 0] $right [lindex $levels 0] $left [lindex $levels end] $right [lindex $levels end] \
        [expr {$left - 4 * $site_width - $probe_width}] [lindex $levels 0]]
    set probes {}
    foreach {x y} $places {
        set probe [odb::dbInst_create $top $probe_master keep_out_probe_[llength $probes]]
        $probe setOrient R0
        $probe setOrigin $x $y
        $probe setPlacementStatus PLACED
        lappend probes $probe
    }
    if {[llength $levels] < 2 || [catch {detailed_placement} message]} {
        lappend failures "lef: placement trial did not run"
    } else {
        foreach probe [lrange $probes 0 3] {x y} [lrange $places 0 7] {
            lassign [$probe getOrigin] px py
            if {$px != $x || $py != $y} {
                lappend failures "lef: the chip cannot place a cell at [expr {($x - $row_x) / $units}] [expr {($y - $row_y) / $units}] in the keep-out"
            }
        }
        lassign [[lindex $probes 4] getOrigin] px py
        if {$px == [lindex $places 8] && $py == [lindex $places 9]} {
            lappend failures "lef: placement trial left a cell on the footprint"
        }
    }
    foreach probe $probes {
        odb::dbInst_destroy $probe
    }

    # Antenna areas, read from the text
    set lef [open $abstract r]
    set pin ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
            set direction ""
            set kinds {}
        }
        regexp {^\s+DIRECTION\s+(\S+)} $line -> direction
        if {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA)\s} $line -> kind]} {
            lappend kinds $kind
        }
        if {[regexp {^\s+END\s+(\S+)$} $line -> ended] && $ended eq $pin} {
            set wanted [dict get [dict create INPUT ANTENNAGATEAREA OUTPUT ANTENNADIFFAREA INOUT ""] $direction]
            if {$wanted ne "" && $wanted ni $kinds} {
                lappend failures "lef: pin $pin has no antenna area"
            }
            set pin ""
        }
    }
    close $lef
    puts "handoff_readback: lef [llength [$master getMTerms]] pins, [llength $straps] supply straps,\
          keep-out covered on [lsort -unique $covered], [llength $footprint] footprint shapes"
}
set lef_failures [llength $failures]

# ------------------------------------------------------------------------------
# Sign-off's port figures
# ------------------------------------------------------------------------------

# Periods, uncertainties, derates and budgets from sign-off's effective.sdc,
# read in an interpreter that knows only those commands
set reader [interp create -safe]
foreach kind {ports pins clocks} {
    $reader eval [list proc get_$kind {args} {return [string trim [lindex $args end] "{}"]}]
}
$reader eval {
    proc unknown {args} {}
    proc option {words name} {
        set at [lsearch -exact $words $name]
        expr {$at < 0 ? "" : [lindex $words $at+1]}
    }
    proc create_clock {args} {
        set ::period([option $args -name]) [option $args -period]
    }
    proc set_clock_uncertainty {args} {
        set side [expr {"-setup" in $args ? "max" : "min"}]
        set ::uncertainty([lindex $args end],$side) [lindex $args end-1]
    }
    proc set_timing_derate {args} {
        set ::derate([expr {"-early" in $args ? "early" : "late"}]) [lindex $args end]
    }
    proc set_input_delay {args} {
        set side [expr {"-max" in $args ? "max" : "min"}]
        set ::budget([lindex $args end],$side) [lindex $args 0]
        set ::clock([lindex $args end]) [option $args -clock]
    }
    interp alias {} set_output_delay {} set_input_delay
}
if {![file exists $signoff/effective.sdc] || ![file exists $signoff/sta.tsv]} {
    puts "Error: no sign-off timing report in $signoff"
    exit 1
}
$reader invokehidden source $signoff/effective.sdc
foreach array {period uncertainty derate budget clock} {
    set $array [$reader eval [list array get $array]]
}
interp delete $reader

# Reference arrivals and endpoint slacks from sta.tsv
set arrival [dict create]
set reported [dict create]
set tsv [open $signoff/sta.tsv r]
while {[gets $tsv line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        reference {
            dict set arrival [lindex $fields 1] [lindex $fields 3]
        }
        slack {
            lassign $fields - side role top value end start
            if {$role in {setup hold}} {
                set key [list $start $role]
            } elseif {$role in {"output setup" "output hold"} && $top} {
                set key [list $end $role]
            } else {
                continue
            }
            if {![dict exists $reported $key] || $value < [dict get $reported $key]} {
                dict set reported $key $value
            }
        }
    }
}
close $tsv

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# Each figure counts from the clock's edge at the top's clock port, as
# sign-off's do from the block's. Sign-off's port delays count from its
# reference register, whose late and early arrivals are its midway arrival
# scaled by the derates.
proc number {value} {
    if {$value eq ""} {
        return -
    }
    format %.3f $value
}

proc slack_of {object side} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc reported_slack {port role} {
    if {![dict exists $::reported [list $port $role]]} {
        return ""
    }
    dict get $::reported [list $port $role]
}

# Figures of each port
set late_share  [expr {2 * [dict get $derate late]  / ([dict get $derate late] + [dict get $derate early])}]
set early_share [expr {2 * [dict get $derate early] / ([dict get $derate late] + [dict get $derate early])}]
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $clock $name] || [dict exists $period $name]} {
        continue
    }
    set clk    [dict get $clock $name]
    set cycle  [dict get $period $clk]
    set late   [expr {[dict get $arrival $clk] * $late_share}]
    set early  [expr {[dict get $arrival $clk] * $early_share}]
    set setup_margin [dict get $uncertainty $clk,max]
    set hold_margin  [dict get $uncertainty $clk,min]
    set top_cycle [get_property [get_clocks $clk] period]

    if {[get_property $port direction] eq "input"} {
        set pin [get_pins u_fdc/$name]
        set view [slack_of $pin max]
        if {$view ne ""} {
            set view [expr {$top_cycle - $view}]
        }
        set reference [reported_slack $name setup]
        if {$reference ne ""} {
            set reference [expr {$cycle - $setup_margin - $late - [dict get $budget $name,max] - $reference}]
        }
        lappend rows [list $name $clk setup $view $reference]

        set view [slack_of $pin min]
        if {$view ne ""} {
            set view [expr {-$view}]
        }
        set reference [reported_slack $name hold]
        if {$reference ne ""} {
            set reference [expr {$early + [dict get $budget $name,min] - $hold_margin - $reference}]
        }
        lappend rows [list $name $clk hold $view $reference]
    } else {
        set view [slack_of $port max]
        if {$view ne ""} {
            set view [expr {$top_cycle - $view}]
        }
        set reference [reported_slack $name "output setup"]
        if {$reference ne ""} {
            set reference [expr {$cycle + $late - $setup_margin - [dict get $budget $name,max] - $reference}]
        }
        lappend rows [list $name $clk output_max $view $reference]

        set view [slack_of $port min]
        set reference [reported_slack $name "output hold"]
        if {$reference ne ""} {
            set reference [expr {$reference + $early + $hold_margin - [dict get $budget $name,min]}]
        }
        lappend rows [list $name $clk output_min $view $reference]
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Tolerances (ns). The view takes the clock pins with a sharp edge, where
# sign-off's sg13g2_buf_2 slope adds up to 0.16 ns of latency at the slow
# corner (run 17, base). An input also keeps the 5% margin that it had
# while the views had no derates, 5% of the path through the block, which
# is under twice the clock's arrival L plus the figure.
set slope_tolerance 0.20
proc input_tolerance {latency figure} {
    expr {$::slope_tolerance + 0.05 * (2 * $latency + abs($figure))}
}

# Sign-off's report holds each endpoint's worst path only, so an input may
# be stricter in the view by any amount, but not looser than its
# tolerance. Both output figures must agree within the slope tolerance
# either way: the latest through the late view, the earliest through the
# early view.
# Verdict of each figure
set table [open $report/readback_$corner.tsv w]
puts $table [join {port clock figure view signoff difference tolerance verdict} \t]
set worst [dict create]
set counts [dict create]
foreach row $rows {
    lassign $row name clk figure view reference
    set tolerance ""
    set difference ""
    if {$view eq "" && $reference eq ""} {
        continue
    } elseif {$view eq ""} {
        set verdict fail
        lappend failures "$corner: $name has no $figure arc in the view"
    } elseif {$reference eq ""} {
        set verdict "not in sign-off's report"
    } else {
        set difference [expr {$reference - $view}]
        switch -- $figure {
            setup - hold {
                set tolerance [input_tolerance [dict get $arrival $clk] $view]
                set excess [expr {$difference - $tolerance}]
                set verdict [expr {$difference > $tolerance ? "fail" : $difference < -$tolerance ? "stricter in the view" : "pass"}]
            }
            output_max - output_min {
                set tolerance $slope_tolerance
                set excess [expr {abs($difference) - $tolerance}]
                set verdict [expr {abs($difference) > $tolerance ? "fail" : "pass"}]
            }
        }
        if {$verdict eq "fail"} {
            lappend failures [format "%s: %s %s differs by %.3f ns, over %.3f ns" $corner $name $figure $difference $tolerance]
        }
        if {![dict exists $worst $figure] || $excess > [lindex [dict get $worst $figure] 0]} {
            dict set worst $figure [list $excess $name $view $reference $difference $tolerance]
        }
    }
    dict incr counts "$figure,$verdict"
    set fields [list $name $clk $figure {*}[lmap value [list $view $reference $difference $tolerance] {number $value}] $verdict]
    puts $table [join $fields \t]
}
close $table

# Worst row of each figure
set summary [open $report/readback_$corner.txt w]
if {$corner eq "slow"} {
    # Heading
    puts $summary "Hand-off views of $views read back under tests/cases/handoff_top.v,"
    puts $summary "against sign-off's port figures in [file dirname [file dirname $signoff]] (func mode)."
    if {[info exists defect]} {
        puts $summary "Bad input: the early clock-to-output of $defect read 0.5 ns later than its view."
    }
    puts $summary ""
    puts $summary "Times in ns from the clock's edge at the top's clock port. setup: latest input"
    puts $summary "arrival that the block captures. hold: earliest input change that it holds."
    puts $summary "output_max and output_min: latest and earliest output change."
    puts $summary "output_max and setup through the late view, output_min and hold through the"
    puts $summary "early view. Difference: sign-off less view. Tolerance: 0.20 either way for"
    puts $summary "output_max and output_min; for inputs 0.20 + 0.05 x (2L + |view|), L the"
    puts $summary "clock's arrival at sign-off's reference register, where the view is looser"
    puts $summary "only. Each row names the port nearest its tolerance; the last column counts"
    puts $summary "the ports."
    puts $summary ""
    puts $summary [format "%-6s %-11s %-18s %7s %9s %11s %10s   %s" corner figure port view sign-off difference tolerance ports]
}
foreach figure {setup hold output_max output_min} {
    if {![dict exists $worst $figure]} {
        lappend failures "$corner: no $figure figure compared"
        continue
    }
    lassign [dict get $worst $figure] excess name view reference difference tolerance
    set tally {}
    dict for {key count} $counts {
        lassign [split $key ,] counted verdict
        if {$counted eq $figure} {
            lappend tally "$count $verdict"
        }
    }
    puts $summary [format "%-6s %-11s %-18s %7.3f %9.3f %11.3f %10s   %s" $corner $figure $name $view $reference $difference \
        [number $tolerance] [join [lsort -decreasing $tally] ", "]]
}
if {$corner eq "typ"} {
    set verdict "pins on their edges, supply straps open, keep-out open to the chip up to Metal3, antenna areas present"
    if {$lef_failures} {
        set verdict "fail, $lef_failures findings"
    }
    puts $summary [format "%-6s %-11s %s" - lef $verdict]
}
close $summary

foreach failure $failures {
    puts "handoff_readback: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "handoff_readback: PASS $corner, [llength $rows] port figures"
