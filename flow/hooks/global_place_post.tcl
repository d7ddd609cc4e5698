# ==============================================================================
# global_place_post.tcl : regions lifted, read registers placed, chains stitched
# ==============================================================================

# The lane regions guide global placement only. Left in place they act as
# fences for the legalizer, which then evicts every repair and clock buffer
# that lands inside a region and pushes neighbours up to 300 um away
# (run 11, 2,710 cells moved over 40 um after the clock tree).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set hooks [file dirname [info script]]
source [file join $hooks read_registers.tcl]
source [file join $hooks scan_stitch.tcl]
