# ==============================================================================
# extract_corners.tcl : parasitics of a routed database at both corners
# ==============================================================================

# usage: openroad -exit extract_corners.tcl
#   FDC_EXTRACT_ODB   routed database
#   FDC_EXTRACT_STEM  path and stem of the files written: STEM_nominal.spef,
#                     STEM_slow.spef and STEM_fast.spef
#   FDC_EXTRACT_FILL  optional fill boxes from scripts/fill.py, extracted
#                     as grounded metal
#   FDC_EXTRACT_FILL_BASE  optional database that the fill was made on; fill
#                     within 1 um of a net whose wires differ in length or
#                     in segment count from it there
#                     is left out (an ECO round's edits and reroutes)
#
# Extraction runs in a session of its own: a repair session that extracted
# its own wires left non-orthogonal segments at the SRAM and port pins, and
# the detailed router then stopped on them (DRT-1010).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stem     $::env(FDC_EXTRACT_STEM)

read_db $::env(FDC_EXTRACT_ODB)

# Fill as grounded metal
#
# OpenRCX reads no fill shapes and models no floating conductor, so the
# fill goes in as the wires of one special ground net. That gives each
# net the most capacitance that floating fill could add to it, which is
# the side to err on for setup. Hold is judged without fill as well.
if {[info exists ::env(FDC_EXTRACT_FILL)]} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [odb::dbNet_create $block FDC_FILL]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]

    # Clearings around rerouted nets, in 20 um bins
    set bin [expr {20 * $dbu}]
    array set clear {}
    set changed 0
    if {[info exists ::env(FDC_EXTRACT_FILL_BASE)]} {
        set base_db [odb::dbDatabase_create]
        odb::read_db $base_db $::env(FDC_EXTRACT_FILL_BASE)
        set base_block [[$base_db getChip] getBlock]
        set grow [expr {round(1.0 * $dbu)}]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set old [$base_block findNet [$net getName]]
            if {$old ne "NULL" && [$old getWire] ne "NULL"} {
                set before [$old getWire]
                if {[$before length] == [$wire length] && [$before count] == [$wire count]} {
                    continue
                }
            }
            incr changed
            set itr [odb::dbWirePathItr]
            $itr begin $wire
            while {[$itr getNextPath $path]} {
                while {[$itr getNextShape $shape]} {
                    set box [$shape cget -shape]
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [$box getVia]
                        }
                        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    } else {
                        set names [list [[$box getTechLayer] getName]]
                    }
                    set x1 [expr {[$box xMin] - $grow}]
                    set y1 [expr {[$box yMin] - $grow}]
                    set x2 [expr {[$box xMax] + $grow}]
                    set y2 [expr {[$box yMax] + $grow}]
                    foreach name $names {
                        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                                lappend clear($name,$bx,$by) [list $x1 $y1 $x2 $y2]
                            }
                        }
                    }
                }
            }
        }
        puts "extract_corners: $changed nets differ from the fill's database"
    }

    set boxes [open $::env(FDC_EXTRACT_FILL) r]
    array set count {}
    set dropped 0
    while {[gets $boxes line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {$name eq "Activ"} {
            continue
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $y2 eq ""} {
            error "extract_corners: cannot read fill line '$line'"
        }
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set x2 [expr {round($x2 * $dbu)}]
        set y2 [expr {round($y2 * $dbu)}]
        set hit 0
        set keys {}
        foreach bx [lsort -unique [list [expr {$x1 / $bin}] [expr {$x2 / $bin}]]] {
            foreach by [lsort -unique [list [expr {$y1 / $bin}] [expr {$y2 / $bin}]]] {
                lappend keys $name,$bx,$by
            }
        }
        foreach key $keys {
            if {![info exists clear($key)]} {
                continue
            }
            foreach area $clear($key) {
                lassign $area a1 b1 a2 b2
                if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            incr dropped
            continue
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE
        incr count($name)
    }
    close $boxes
    foreach name [lsort [array names count]] {
        puts [format "extract_corners: %-9s %8d fill boxes" $name $count($name)]
    }
    puts "extract_corners: $dropped fill boxes left out beside changed nets"
    if {[array size count] == 0} {
        error "extract_corners: no fill boxes in $::env(FDC_EXTRACT_FILL)"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${stem}_nominal.spef

# The kit's rules give nominal capacitance. The slow corner reads it 12%
# higher and the fast corner 12% lower, as sign-off's corners do.
foreach {corner factor} {slow 1.12 fast 0.88} {
    set input  [open ${stem}_nominal.spef r]
    set output [open ${stem}_$corner.spef w]
    set header 1
    while {[gets $input line] >= 0} {
        if {$header && [string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $factor PF"
            set header 0
        }
        puts $output $line
    }
    close $input
    close $output
}
puts "extract_corners: ${stem}_slow.spef ${stem}_fast.spef"
