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
# Replica regions
#------------------------------------------------------------------------------

# The replicas take the core between a common band along the north edge, a
# band along the south edge and a column at the inner end that joins them, so
# common paths between the bands get repeaters and never cross a fence. The
# bands and the column are sized to hold the common logic at about the
# replicas' density, and rows left over go to the north band. Keep-out
# channels of whole rows and whole site pairs part the regions.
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

set channel    [snap_up $channel_um $kit_row_height]
set channel_w  [snap_up $channel_um [expr {2 * $kit_site_width}]]
set column_w   [snap_up $column_um [expr {2 * $kit_site_width}]]
set band_h     [expr {$band_rows * $kit_row_height}]
set south_h    $band_h
set stripes_x0 $margin_x
set stripes_x1 [expr {$margin_x + $core_w - $column_w}]
set stripe_w   [expr {$stripes_x1 - $stripes_x0}]
set stripes_y0 [expr {$margin_y + $south_h}]
set free_rows  [expr {int(floor(($core_h - 2 * $band_h) / $kit_row_height + 1e-6))}]
set channel_rows [expr {int(round($channel / $kit_row_height))}]

# Boxes in um: regions by replica, and keep-out channels
set regions  {}
set keepouts {}
switch $arrangement {
    stacked {
        # Three stripes stacked north to south. A voter net of the north
        # replica crosses the middle stripe to reach the south one.
        set rows [expr {($free_rows - 2 * $channel_rows) / 3}]
        set stripe_h [expr {$rows * $kit_row_height}]
        set y1 [expr {$stripes_y0 + 3 * $stripe_h + 2 * $channel}]
        foreach replica $replicas share [list -$middle_rows [expr {2 * $middle_rows}] -$middle_rows] {
            set y0 [expr {$y1 - $stripe_h - $share * $kit_row_height}]
            dict set regions $replica [list $stripes_x0 $y0 $stripes_x1 $y1]
            if {$y0 > $stripes_y0} {
                lappend keepouts [list $stripes_x0 [expr {$y0 - $channel}] $stripes_x1 $y0]
            }
            set y1 [expr {$y0 - $channel}]
        }
        set stripes_y1 [expr {$stripes_y0 + 3 * $stripe_h + 2 * $channel}]
    }
    tee {
        # u_rep0 spans the width above one channel, and u_rep1 and u_rep2
        # share the rows below it, side by side. Every pair of replicas then
        # shares a boundary of a third of the outline or more, so a voter net
        # crosses one channel and no other replica. The heights give the
        # three regions equal area.
        set lower_w [expr {($stripe_w - $channel_w) / 2}]
        set lower_w [expr {floor($lower_w / (2 * $kit_site_width) + 1e-6) * 2 * $kit_site_width}]
        set rows    [expr {$free_rows - $channel_rows}]
        set upper_rows [expr {int(round($rows * $lower_w / ($lower_w + $stripe_w)))}]
        set lower_rows [expr {$rows - $upper_rows}]
        set lower_h [expr {$lower_rows * $kit_row_height}]
        set upper_h [expr {$upper_rows * $kit_row_height}]
        set split_x [expr {$stripes_x0 + $lower_w}]
        set upper_y0 [expr {$stripes_y0 + $lower_h + $channel}]
        set stripes_y1 [expr {$upper_y0 + $upper_h}]
        dict set regions u_rep0 [list $stripes_x0 $upper_y0 $stripes_x1 $stripes_y1]
        dict set regions u_rep1 [list $stripes_x0 $stripes_y0 $split_x [expr {$stripes_y0 + $lower_h}]]
        dict set regions u_rep2 [list [expr {$split_x + $channel_w}] $stripes_y0 $stripes_x1 [expr {$stripes_y0 + $lower_h}]]
        lappend keepouts [list $stripes_x0 [expr {$upper_y0 - $channel}] $stripes_x1 $upper_y0]
        lappend keepouts [list $split_x $stripes_y0 [expr {$split_x + $channel_w}] [expr {$stripes_y0 + $lower_h}]]
    }
    default { error "floorplan: unknown arrangement $arrangement" }
}
set north_h [expr {$margin_y + $core_h - $stripes_y1}]

set replica_free 0.0
foreach replica $replicas {
    lassign [dict get $regions $replica] x0 y0 x1 y1
    set region [odb::dbRegion_create $block ${replica}_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $replica]
    foreach inst [dict get $members $replica] { $group addInst $inst }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set replica_free [expr {$replica_free + $area}]
    puts [format "floorplan: %s fence %.2f %.2f %.2f %.2f, %d cells, density %.1f%%" $replica \
        $x0 $y0 $x1 $y1 [llength [dict get $members $replica]] \
        [expr {100.0 * [area_um2 [dict get $members $replica]] / $area}]]
}

set keepout_area 0.0
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set keepout_area [expr {$keepout_area + ($x1 - $x0) * ($y1 - $y0)}]
    puts [format "floorplan: keep-out channel %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

set common_free [expr {$core_w * $core_h - $replica_free - $keepout_area}]
puts [format "floorplan: %s arrangement, common bands %.2f um south, %.2f um north, column %.2f um, density %.1f%%" \
    $arrangement $south_h $north_h $column_w [expr {100.0 * $common_area / $common_free}]]

#------------------------------------------------------------------------------
# Rows and taps
#------------------------------------------------------------------------------

# Rows are cut where they cross a keep-out channel, so that no tap or cell can
# be placed in it.
set site_dbu [to_dbu $kit_site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box yMin] < [to_dbu $y0] || [$box yMax] > [to_dbu $y1]} continue
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {[to_dbu $x0] > $a} { lappend cut [list $a [expr {min($b, [to_dbu $x0])}]] }
            if {[to_dbu $x1] < $b} { lappend cut [list [expr {max($a, [to_dbu $x1])}] $b] }
        }
        set spans $cut
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach span $spans {
        lassign $span a b
        set sites [expr {($b - $a) / $site_dbu}]
        if {$sites < 1} continue
        odb::dbRow_create $block ${name}_$index $site $a $y $orient HORIZONTAL $sites $site_dbu
        incr index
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
