#==============================================================================
# floorplan.tcl : cfg_lane outline, replica fences and pins
#==============================================================================

source flow/cfg_lane/settings.tcl

read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

proc area_um2 {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$total / ($::dbu * $::dbu)}]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# The core holds the scan netlist at the starting utilization. Its height is
# an even number of rows, so that the rails are the same in a flipped
# placement, and the side margins bring the die to the planned aspect.
set cell_area [area_um2 [$block getInsts]]
set core_area [expr {$cell_area / $utilization}]
set rows      [expr {2 * round(sqrt($core_area / $aspect) / (2 * $kit_row_height))}]
set core_h    [expr {$rows * $kit_row_height}]
set core_w    [snap [expr {$core_area / $core_h}] [expr {2 * $kit_site_width}]]
set margin_y  [snap $core_margin_um $kit_row_height]
set margin_x  [snap [expr {($aspect * ($core_h + 2 * $margin_y) - $core_w) / 2}] $kit_site_width]
while {$margin_x < $core_margin_um / 2} {
    set margin_y [expr {$margin_y + $kit_row_height}]
    set margin_x [snap [expr {($aspect * ($core_h + 2 * $margin_y) - $core_w) / 2}] $kit_site_width]
}
set die_w     [expr {$core_w + 2 * $margin_x}]
set die_h     [expr {$core_h + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] \
    -site $kit_site
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $core_w $core_h $die_w $die_h [expr {100.0 * $cell_area / ($core_w * $core_h)}]]

#------------------------------------------------------------------------------
# Replica stripes
#------------------------------------------------------------------------------

# Three stripes of equal width across the core, parted by two keep-out
# channels. The stripes' height gives them the same density as the common
# bands above and below, which take the rest of the logic.
set members {}
set replica_area 0.0
foreach replica $replicas {
    set insts {}
    foreach inst [$block getInsts] {
        if {[string match "$replica/*" [$inst getName]]} { lappend insts $inst }
    }
    if {![llength $insts]} { error "floorplan: no cells under $replica" }
    dict set members $replica $insts
    set replica_area [expr {max($replica_area, [area_um2 $insts])}]
}
set common_area [expr {$cell_area - [area_um2 [concat {*}[dict values $members]]]}]

set stripes  [llength $replicas]
set channel  [snap_up $channel_um $kit_site_width]
set stripe_w [expr {floor(($core_w - ($stripes - 1) * $channel) / $stripes / $kit_site_width) * $kit_site_width}]
set stripe_h [expr {$replica_area * $core_w * $core_h / ($common_area * $stripe_w + $replica_area * $core_w)}]
set stripe_h [snap_up $stripe_h $kit_row_height]
set bands_h  [expr {$core_h - $stripe_h}]
set south_h  [snap [expr {$bands_h * (1.0 - $north_band_share)}] $kit_row_height]
set stripe_y0 [expr {$margin_y + $south_h}]
set stripe_y1 [expr {$stripe_y0 + $stripe_h}]

set channels {}
set index 0
foreach replica $replicas {
    set x0 [expr {$margin_x + $index * ($stripe_w + $channel)}]
    set last [expr {$index == $stripes - 1}]
    set x1 [expr {$last ? $margin_x + $core_w : $x0 + $stripe_w}]
    set region [odb::dbRegion_create $block ${replica}_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $stripe_y0] [to_dbu $x1] [to_dbu $stripe_y1]
    set group [odb::dbGroup_create $region $replica]
    foreach inst [dict get $members $replica] { $group addInst $inst }
    puts [format "floorplan: %s fence %.2f %.2f %.2f %.2f, %d cells, density %.1f%%" $replica \
        $x0 $stripe_y0 $x1 $stripe_y1 [llength [dict get $members $replica]] \
        [expr {100.0 * [area_um2 [dict get $members $replica]] / (($x1 - $x0) * $stripe_h)}]]

    if {!$last} {
        set channel_x0 [expr {$x0 + $stripe_w}]
        set channel_x1 [expr {$channel_x0 + $channel}]
        odb::dbBlockage_create $block [to_dbu $channel_x0] [to_dbu $stripe_y0] [to_dbu $channel_x1] [to_dbu $stripe_y1]
        lappend channels [to_dbu $channel_x0] [to_dbu $channel_x1]
        puts [format "floorplan: keep-out channel %.2f %.2f %.2f %.2f" $channel_x0 $stripe_y0 $channel_x1 $stripe_y1]
    }
    incr index
}

set band_density [expr {100.0 * $common_area / ($core_w * ($core_h - $stripe_h))}]
puts [format "floorplan: common bands %.2f um south, %.2f um north, density %.1f%%" \
    $south_h [expr {$core_h - $south_h - $stripe_h}] $band_density]

#------------------------------------------------------------------------------
# Rows and taps
#------------------------------------------------------------------------------

# Rows beside the stripes are cut at the channels, so that no tap or cell
# can be placed in them.
set site_dbu [to_dbu $kit_site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [to_dbu $stripe_y0] || [$box yMax] > [to_dbu $stripe_y1]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [$box yMin]
    set starts [list [$box xMin]]
    set ends   {}
    foreach {channel_x0 channel_x1} $channels {
        lappend ends $channel_x0
        lappend starts $channel_x1
    }
    lappend ends [$box xMax]
    odb::dbRow_destroy $row
    set part 0
    foreach start $starts end $ends {
        odb::dbRow_create $block ${name}_$part $site $start $y $orient HORIZONTAL \
            [expr {($end - $start) / $site_dbu}] $site_dbu
        incr part
    }
}

tapcell -distance 14 -tapcell_master $kit_tap_cell

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} { error "floorplan: no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return [lsort -unique -dictionary $names]
}

set north [ports $north_pins]
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -group -order -pin_names [ports {fw_*}]
set_io_pin_constraint -group -order -pin_names [ports {rb_*}]

set south {}
dict for {interface patterns} $south_pins {
    set names [ports $patterns]
    set_io_pin_constraint -group -order -pin_names $names
    lappend south {*}$names
}
set span_x0 [expr {$die_w - $south_pin_span_um}]
set_io_pin_constraint -region bottom:$span_x0-$die_w -pin_names $south

set placed [llength [concat $north $south]]
set total  [llength [$block getBTerms]]
if {$placed != $total} { error "floorplan: $placed of $total ports have a planned edge" }

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -min_distance $pin_min_distance -min_distance_in_tracks

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

write_db $build_dir/floorplan.odb
