# ==============================================================================
# dump_instances.tcl : instance list of a database for the ECO caps
# ==============================================================================

# usage: FDC_DUMP_ODB=X.odb FDC_DUMP_OUT=X.tsv openroad -exit dump_instances.tcl
#
# One line per instance: name, master, x, y (database units), area (um2) and
# whether the master is physical only (no signal pin, such as fill).

read_db $::env(FDC_DUMP_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output [open $::env(FDC_DUMP_OUT) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set physical 1
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set physical 0
            break
        }
    }
    lassign [$inst getLocation] x y
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    puts $output [join [list [$inst getName] [$master getName] $x $y $area $physical [$master isBlock]] \t]
}
close $output
puts "dump_instances: [llength [$block getInsts]] instances"
