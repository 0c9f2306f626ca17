#==============================================================================
# floorplan.tcl : die, macros, pins and channels of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

read_db [setting TOP_INPUT $build_dir/scan.odb]
read_views_liberty

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value pitch {offset 0.0}} { return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}] }

#------------------------------------------------------------------------------
# Sizes
#------------------------------------------------------------------------------

set lane_master_db [[ord::get_db] findMaster $lane_master]
set bank_master_db [[ord::get_db] findMaster $sram_master]
set lane_width [um [$lane_master_db getWidth]]
set lane_height [um [$lane_master_db getHeight]]
set bank_width [um [$bank_master_db getWidth]]
set bank_height [um [$bank_master_db getHeight]]

set spine_um    [setting TOP_FP_SPINE_UM 320.0]
set hub_um      [setting TOP_FP_HUB_UM 140.0]
set lane_gap_um [setting TOP_FP_LANE_GAP_UM 20.24]
set channel_um  [setting TOP_FP_CHANNEL_UM 120.0]
set side_um     [setting TOP_FP_SIDE_UM 50.0]
set halo_um     [setting TOP_FP_HALO_UM 2.0]

# Ten rows between the die edge and each lane row hold the quadrant port
# buffers and leave room for met5 straps of both nets. With six, global
# routing overflowed among the buffers.
set edge_rows [setting TOP_FP_EDGE_ROWS 10]
set edge_um [expr {$edge_rows * $kit_row_height}]

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where the router
# reached their pins without overflow.
set bank_grid 6.9
set bank_lift 0.8

set inner_width [expr {max(2 * $bank_width + $spine_um, 2 * $lane_width + $lane_gap_um)}]
set die_width [snap [expr {$inner_width + 2 * $side_um}] $kit_site_width]
set centre_x [snap [expr {$die_width / 2.0}] $kit_site_width]

set south_lane_y $edge_um
set low_bank_top [snap [expr {$south_lane_y + $lane_height + $channel_um + $bank_height}] $bank_grid $bank_lift]
set low_bank_y [expr {$low_bank_top - $bank_height}]
set high_bank_top [snap [expr {$low_bank_top + $hub_um + $bank_height}] $bank_grid $bank_lift]
set high_bank_y [expr {$high_bank_top - $bank_height}]
set north_lane_y [snap [expr {$high_bank_top + $channel_um}] $kit_row_height]
set die_height [expr {$north_lane_y + $lane_height + $edge_um}]

set left_bank_x [snap [expr {$centre_x - $spine_um / 2.0 - $bank_width}] $kit_site_width]
set right_bank_x [snap [expr {$centre_x + $spine_um / 2.0}] $kit_site_width]
set left_lane_x [snap [expr {$centre_x - $lane_gap_um / 2.0 - $lane_width}] $kit_site_width]
set right_lane_x [snap [expr {$centre_x + $lane_gap_um / 2.0}] $kit_site_width]

initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# Each bank's right edge faces the spine and its top edge (dout1, clk1,
# addr1[1:0]) the hub. Each lane's north edge faces its quadrant pins and
# its inner end the die centre.
set macros [list \
    u_bank0/u_sram [setting TOP_FP_BANK0_ORIENT MX]   $left_bank_x  $high_bank_y \
    u_bank1/u_sram [setting TOP_FP_BANK1_ORIENT R180] $right_bank_x $high_bank_y \
    u_bank2/u_sram [setting TOP_FP_BANK2_ORIENT R0]   $left_bank_x  $low_bank_y \
    u_bank3/u_sram [setting TOP_FP_BANK3_ORIENT MY]   $right_bank_x $low_bank_y \
    u_lane_nw      [setting TOP_FP_LANE_NW_ORIENT R0] $left_lane_x  $north_lane_y \
    u_lane_ne      [setting TOP_FP_LANE_NE_ORIENT MY] $right_lane_x $north_lane_y \
    u_lane_sw      [setting TOP_FP_LANE_SW_ORIENT MX] $left_lane_x  $south_lane_y \
    u_lane_se      [setting TOP_FP_LANE_SE_ORIENT R180] $right_lane_x $south_lane_y]

foreach {name orient x y} $macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no instance $name" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-15s %-4s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" $name $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} { error "floorplan: macros left unplaced: $unplaced" }

#------------------------------------------------------------------------------
# Rows, taps and channels
#------------------------------------------------------------------------------

# Row pieces under 14 um beside a macro would get no tap, so they go.
tapcell -distance 14 -tapcell_master $kit_tap_cell -halo_width_x $halo_um -halo_width_y $halo_um -row_min_width 14

# The lane gaps and the channels between lane rows and bank rows carry the
# crossbar and the stream. Soft blockages keep the global placer out of them
# and leave them to repair buffers.
set north_channel [list 0 $high_bank_top $die_width $north_lane_y]
set south_channel [list 0 [expr {$south_lane_y + $lane_height}] $die_width $low_bank_y]
set north_gap [list [expr {$left_lane_x + $lane_width}] $north_lane_y $right_lane_x [expr {$north_lane_y + $lane_height}]]
set south_gap [list [expr {$left_lane_x + $lane_width}] $south_lane_y $right_lane_x [expr {$south_lane_y + $lane_height}]]
foreach region [list $north_channel $south_channel $north_gap $south_gap] {
    create_blockage -region $region -soft
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "floorplan: no port matches $args" }
    return [lsort -dictionary $names]
}

# A quadrant port sits on the die edge straight across from the lane pin that
# its net reaches, so the net runs on one met2 track.
set quadrant_lanes {qnw u_lane_nw top qne u_lane_ne top qsw u_lane_sw bottom qse u_lane_se bottom}
set placed_quadrant 0
foreach {prefix lane edge} $quadrant_lanes {
    set lane_inst [$block findInst $lane]
    foreach name [ports ${prefix}_*] {
        set net [[$block findBTerm $name] getNet]
        set pin_x ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $lane_inst} {
                set box [$iterm getBBox]
                set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
        if {$pin_x eq ""} { error "floorplan: port $name does not reach $lane" }
        set pin_x [snap $pin_x 0.46 0.23]
        set pin_y [expr {$edge eq "top" ? $die_height : 0.0}]
        place_pin -pin_name $name -layer met2 -location [list $pin_x $pin_y] -pin_size {0.28 1.0} -force_to_die_boundary
        incr placed_quadrant
    }
}
puts "floorplan: $placed_quadrant quadrant ports placed across from their lane pins"

# West edge, by the place of the logic that each group feeds
set hub_y0 $low_bank_top
set hub_y1 $high_bank_y
set north_channel_y [expr {($high_bank_top + $north_lane_y) / 2.0}]
set south_channel_y [expr {($south_lane_y + $lane_height + $low_bank_y) / 2.0}]
proc span {centre half} { return "[format %.2f [expr {$centre - $half}]]-[format %.2f [expr {$centre + $half}]]" }

set_io_pin_constraint -region left:[span $north_channel_y 80] -pin_names [ports {str_data\[[0-9]\]} {str_data\[[1-5][0-9]\]} {str_data\[6[0-3]\]}]
set_io_pin_constraint -region left:[span $south_channel_y 80] -pin_names [ports {str_data\[6[4-9]\]} {str_data\[[7-9][0-9]\]} {str_data\[1[0-2][0-9]\]}]
set_io_pin_constraint -region left:$hub_y0-$hub_y1 -pin_names [ports clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out* str_valid str_ready ring_in_*]
set_io_pin_constraint -region right:$hub_y0-$hub_y1 -pin_names [ports ring_out_*]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

#------------------------------------------------------------------------------
# Spine tracks
#------------------------------------------------------------------------------

# A spine carries every net from the inner ends of the two lanes of its row
# to the hub (all but in_data, which comes from the west edge), and the read
# address nets of the two banks beside it, on met2 and met4 only. The side
# channels carry the port-0 nets of the banks from the hub. What the logic
# placed in the spine routes locally must fit in the rest.
set spine_x0 [expr {$left_bank_x + $bank_width}]
set spine_x1 $right_bank_x
set spine_width [expr {$spine_x1 - $spine_x0}]
set crossbar_pins {gl_* ctl_* sts_* in_valid in_room scan_* clk rst_n test_mode}
set bank_pins {addr1* csb1}
set port0_pins {addr0* csb0 web0 clk0 din0* dout0* wmask0*}

proc net_count {insts patterns} {
    set nets {}
    foreach name $insts {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach pattern $patterns {
                if {[string match $pattern [[$iterm getMTerm] getName]]} { dict set nets [$net getName] 1 }
            }
        }
    }
    return [dict size $nets]
}

# A met4 strap of the grid takes its width and a spacing on each side.
set strap_width 1.6
set strap_pitch 27.2
set met4_pitch 0.92
set met2_pitch 0.46
set straps [expr {2 * int(ceil($spine_width / $strap_pitch))}]
set strap_tracks [expr {$straps * int(ceil(($strap_width + 0.3) / $met4_pitch + 1))}]
set free_tracks [expr {int($spine_width / $met2_pitch) + int($spine_width / $met4_pitch) - $strap_tracks}]
set spine_rows {north {u_lane_nw u_lane_ne} {u_bank0/u_sram u_bank1/u_sram} south {u_lane_sw u_lane_se} {u_bank2/u_sram u_bank3/u_sram}}
set spine_report {}
foreach {row lanes banks} $spine_rows {
    set nets [expr {[net_count $lanes $crossbar_pins] + [net_count $banks $bank_pins]}]
    set share [expr {100.0 * $nets / $free_tracks}]
    lappend spine_report $row $nets $share
    puts [format "floorplan: %s spine %.2f um, %d nets on %d free met2/met4 tracks (%.1f%%)" $row $spine_width $nets $free_tracks $share]
    if {$share >= 60.0} { error "floorplan: the $row spine is $share% full, over 60%" }
}

set side_width $left_bank_x
set side_tracks [expr {int($side_width / $met2_pitch) + int($side_width / $met4_pitch) \
    - 2 * int(ceil($side_width / $strap_pitch)) * int(ceil(($strap_width + 0.3) / $met4_pitch + 1))}]
set side_nets [net_count {u_bank0/u_sram} $port0_pins]
set side_share [expr {100.0 * $side_nets / $side_tracks}]
puts [format "floorplan: side channel %.2f um, %d port-0 nets of a bank on %d free met2/met4 tracks (%.1f%%)" \
    $side_width $side_nets $side_tracks $side_share]
if {$side_share >= 60.0} { error "floorplan: the side channel is $side_share% full, over 60%" }

#------------------------------------------------------------------------------
# Channel tracks
#------------------------------------------------------------------------------

# A channel carries sideways every lane pin of its row that lies beside the
# spine rather than over it, the stream from the west edge to the lanes'
# in_data pins, and the nets of the port-0 pins that face it, from the side
# channel. The count is the most nets that cross one vertical line in it.
# Pins hold met1 around the taps and repair buffers in the channel rows, so
# half of the free met1 tracks are counted (6 of 8 in a row, clear of the
# rails), with met3 and the met5 tracks between the straps.
set met3_pitch 0.68
set met1_share [expr {0.5 * 6.0 / 8.0 / 0.34}]
set met5_share [expr {1.0 / 6.8}]
set tracks_per_um [expr {1.0 / $met3_pitch + $met1_share + $met5_share}]

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc channel_demand {lanes banks stream_pattern} {
    global spine_x0 spine_x1
    set spans {}
    foreach name $lanes {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![regexp {^(gl_|ctl_|sts_|in_)} $pin]} continue
            set x [pin_x $iterm]
            if {$x < $spine_x0} { lappend spans [list $x $spine_x0] }
            if {$x > $spine_x1} { lappend spans [list $spine_x1 $x] }
        }
    }
    foreach name [ports {*}$stream_pattern] {
        foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
            if {[string match u_lane_* [[$iterm getInst] getName]]} { lappend spans [list 0.0 [pin_x $iterm]] }
        }
    }
    foreach {name side} $banks {
        set inst [$::block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![regexp {^(din0|dout0|wmask0|addr0)} [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            set ibox [$inst getBBox]
            if {[$box yMax] < [$ibox yMax] && [$box yMin] > [$ibox yMin]} continue
            set x [pin_x $iterm]
            lappend spans [expr {$side eq "west" ? [list [um [$ibox xMin]] $x] : [list $x [um [$ibox xMax]]]}]
        }
    }
    set worst 0
    set worst_x 0
    foreach span $spans {
        foreach edge $span {
            set x [expr {$edge + 0.1}]
            set count 0
            foreach other $spans { if {[lindex $other 0] < $x && $x < [lindex $other 1]} { incr count } }
            if {$count > $worst} { set worst $count; set worst_x $x }
        }
    }
    return [list $worst $worst_x]
}

set channel_rows [list \
    north [expr {$north_lane_y - $high_bank_top}] {u_lane_nw u_lane_ne} {u_bank0/u_sram west u_bank1/u_sram east} \
        [list {str_data\[[0-9]\]} {str_data\[[1-5][0-9]\]} {str_data\[6[0-3]\]}] \
    south [expr {$low_bank_y - $south_lane_y - $lane_height}] {u_lane_sw u_lane_se} {u_bank2/u_sram west u_bank3/u_sram east} \
        [list {str_data\[6[4-9]\]} {str_data\[[7-9][0-9]\]} {str_data\[1[0-2][0-9]\]}]]
set channel_report {}
foreach {row height lanes banks stream} $channel_rows {
    lassign [channel_demand $lanes $banks $stream] nets at_x
    set tracks [expr {int($height * $tracks_per_um)}]
    set share [expr {100.0 * $nets / $tracks}]
    lappend channel_report $row $nets $tracks $share
    puts [format "floorplan: %s channel %.2f um, %d nets across x = %.1f um on %d tracks (%.1f%%)" \
        $row $height $nets $at_x $tracks $share]
    if {$share >= 60.0} { error "floorplan: the $row channel is $share% full, over 60%" }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set report [open $build_dir/floorplan.rpt w]
foreach {label value} [list \
    "die (um)"                [format "%.2f x %.2f" $die_width $die_height] \
    "lane (um)"               [format "%.2f x %.2f" $lane_width $lane_height] \
    "bank (um)"               [format "%.2f x %.2f" $bank_width $bank_height] \
    "spine width (um)"        [format %.2f $spine_width] \
    "hub height (um)"         [format %.2f [expr {$high_bank_y - $low_bank_top}]] \
    "lane gap (um)"           [format %.2f [expr {$right_lane_x - $left_lane_x - $lane_width}]] \
    "north channel (um)"      [format %.2f [expr {$north_lane_y - $high_bank_top}]] \
    "south channel (um)"      [format %.2f [expr {$low_bank_y - $south_lane_y - $lane_height}]] \
    "side channel (um)"       [format %.2f $left_bank_x] \
    "bank tops (um)"          [format "%.2f %.2f" $low_bank_top $high_bank_top] \
    "row area (um2)"          [format %.0f $row_area] \
    "cell area (um2)"         [format %.0f $cell_area] \
    "row utilization (%)"     [format %.1f [expr {100.0 * $cell_area / $row_area}]] \
    "spine free tracks"       $free_tracks \
    "side channel nets"       $side_nets \
    "side channel tracks"     $side_tracks \
    "north spine nets"        [lindex $spine_report 1] \
    "south spine nets"        [lindex $spine_report 4] \
    "north channel nets"      [lindex $channel_report 1] \
    "north channel tracks"    [lindex $channel_report 2] \
    "south channel nets"      [lindex $channel_report 5] \
    "south channel tracks"    [lindex $channel_report 6] \
    ] {
    puts $report [format "%-24s %s" $label $value]
    puts [format "floorplan: %-24s %s" $label $value]
}
close $report

stage_done floorplan [setting TOP_OUTPUT $build_dir/floorplan.odb]
