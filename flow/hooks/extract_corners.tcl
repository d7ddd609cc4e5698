# ==============================================================================
# extract_corners.tcl : parasitics of a routed database at both corners
# ==============================================================================

# usage: openroad -exit extract_corners.tcl
#   FDC_EXTRACT_ODB   routed database
#   FDC_EXTRACT_STEM  path and stem of the files written: STEM_nominal.spef,
#                     STEM_slow.spef and STEM_fast.spef
#
# Extraction runs in a session of its own: a repair session that extracted
# its own wires left non-orthogonal segments at the SRAM and port pins, and
# the detailed router then stopped on them (DRT-1010).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stem     $::env(FDC_EXTRACT_STEM)

read_db $::env(FDC_EXTRACT_ODB)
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
