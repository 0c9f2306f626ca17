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

# Three stripes of equal height stacked north to south, parted by two
# keep-out channels of whole rows. Voter nets between the stripes then run
# north-south on met2 and met4, the two layers with room across a fence.
# The common logic takes a band along the north edge, a band along the south
# edge and a column at the inner end that joins them, so common paths
# between the bands get repeaters and never cross a fence. The bands and the
# column are sized to hold the common logic at about the stripes' density,
# and rows left over go to the north band.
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
set channel  [snap_up $channel_um $kit_row_height]
set column_w [snap_up $column_um [expr {2 * $kit_site_width}]]
set stripe_w [expr {$core_w - $column_w}]
set band_h   [expr {$band_rows * $kit_row_height}]
set stripe_rows [expr {int(floor(($core_h - 2 * $band_h - ($stripes - 1) * $channel) / $stripes / $kit_row_height + 1e-6))}]
set stripe_h [expr {$stripe_rows * $kit_row_height}]
set south_h  $band_h
set north_h  [expr {$core_h - $south_h - $stripes * $stripe_h - ($stripes - 1) * $channel}]
set stripes_x0 $margin_x
set stripes_x1 [expr {$margin_x + $stripe_w}]
set stripes_y0 [expr {$margin_y + $south_h}]
set stripes_y1 [expr {$stripes_y0 + $stripes * $stripe_h + ($stripes - 1) * $channel}]

# u_rep0 takes the north stripe
set channels {}
set index 0
foreach replica $replicas {
    set y1 [expr {$stripes_y1 - $index * ($stripe_h + $channel)}]
    set y0 [expr {$y1 - $stripe_h}]
    set region [odb::dbRegion_create $block ${replica}_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $stripes_x0] [to_dbu $y0] [to_dbu $stripes_x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $replica]
    foreach inst [dict get $members $replica] { $group addInst $inst }
    puts [format "floorplan: %s fence %.2f %.2f %.2f %.2f, %d cells, density %.1f%%" $replica \
        $stripes_x0 $y0 $stripes_x1 $y1 [llength [dict get $members $replica]] \
        [expr {100.0 * [area_um2 [dict get $members $replica]] / ($stripe_w * $stripe_h)}]]

    if {$index < $stripes - 1} {
        set channel_y1 $y0
        set channel_y0 [expr {$y0 - $channel}]
        odb::dbBlockage_create $block [to_dbu $stripes_x0] [to_dbu $channel_y0] [to_dbu $stripes_x1] [to_dbu $channel_y1]
        lappend channels [to_dbu $channel_y0] [to_dbu $channel_y1]
        puts [format "floorplan: keep-out channel %.2f %.2f %.2f %.2f" $stripes_x0 $channel_y0 $stripes_x1 $channel_y1]
    }
    incr index
}

set common_free [expr {$core_w * $core_h - $stripes * $stripe_w * $stripe_h - ($stripes - 1) * $stripe_w * $channel}]
puts [format "floorplan: common bands %.2f um south, %.2f um north, column %.2f um, density %.1f%%" \
    $south_h $north_h $column_w [expr {100.0 * $common_area / $common_free}]]

#------------------------------------------------------------------------------
# Rows and taps
#------------------------------------------------------------------------------

# Rows in a channel keep only their piece in the common column, so that no
# tap or cell can be placed in the channel.
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach {channel_y0 channel_y1} $channels {
        if {[$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} { set inside 1 }
    }
    if {!$inside} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [$box yMin]
    set start  [to_dbu $stripes_x1]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_column $site $start $y $orient HORIZONTAL \
        [expr {([$box xMax] - $start) / [to_dbu $kit_site_width]}] [to_dbu $kit_site_width]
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
