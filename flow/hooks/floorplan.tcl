# ==============================================================================
# floorplan.tcl : keep-out for the process monitor
# ==============================================================================

# The keep-out holds the chip's process monitor: no cells and no Metal1 to
# Metal3. Rows are cut back at its edge so that no cell rail, and therefore
# no follow-pin via, enters it.

source [file join [file dirname [info script]] geometry.tcl]

lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
set keep_dbu [lmap value $keep_out {expr {round($value * $geo_dbu)}}]

# ------------------------------------------------------------------------------
# Placement and routing blockages
# ------------------------------------------------------------------------------

create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]

set tech [[ord::get_db] getTech]
foreach layer_name {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $geo_block [$tech findLayer $layer_name] {*}$keep_dbu
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

set cut_rows 0
foreach row [$geo_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $keep_dbu 1] || [$box xMax] <= [lindex $keep_dbu 0]} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set origin     [$row getOrigin]
    set sites      [expr {([lindex $keep_dbu 0] - [lindex $origin 0]) / $site_width}]
    set name       [$row getName]
    set orient     [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $geo_block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
    }
    incr cut_rows
}
puts "floorplan: keep-out [format {%.2f %.2f %.2f %.2f} {*}$keep_out], $cut_rows rows cut"

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------

# scan_replace fails once the power grid exists, so it runs here. The chains
# are stitched by location after global placement; until then every scan
# enable is tied to its port and every scan input is left open.
set_dft_config -clock_mixing no_mix
scan_replace

set scan_enable [[$geo_block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$geo_block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        incr replaced
    }
}
puts "floorplan: $replaced flops replaced by scan flops"
