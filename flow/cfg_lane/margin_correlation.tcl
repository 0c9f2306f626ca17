#==============================================================================
# margin_correlation.tcl : lane slew and load per net, estimate or extraction
#==============================================================================

source flow/cfg_lane/back_settings.tcl

set source_kind $::env(MARGIN_SOURCE)
set data_file   $::env(MARGIN_DATA)
file mkdir [file dirname $data_file]

proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Rows of a check report as {pin limit value}. A line that is neither a
# heading nor a row stops the report.
proc check_rows {text net} {
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value]} {
            lappend rows [list $pin $limit $value]
        } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)\s*$} $line]} {
            error "margin_correlation: unparsed line on net $net: $line"
        }
    }
    return $rows
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# An estimate reads global_route.odb, an extraction route.odb. A repair
# trial repeats the stage's repair_design at MARGIN_SLEW_PCT and
# MARGIN_CAP_PCT and dumps the estimate after it.
switch -- $source_kind {
    estimate {
        read_stage global_route {slow}
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }

        # The database holds no routes that the estimate can read (GRT-0008
        # on its guides), so it is routed globally again. The margin
        # blockages are already in it.
        global_route -congestion_iterations 30 -allow_congestion
        estimate_parasitics -global_routing
    }
    extraction {
        read_stage route {slow}
        set spef [setting MARGIN_SPEF ""]
        if {$spef eq ""} {
            kit_extract [file dirname $data_file]/route_parasitics {slow} $build_dir/route.odb
        } else {
            if {![file exists $spef]} { error "margin_correlation: $spef is missing" }
            read_spef $spef
            sta::redirect_string_begin
            report_parasitic_annotation
            set text [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} { error "margin_correlation: no annotation report" }
            puts "margin_correlation: $spef read, $bare drivers unannotated"
        }
    }
    repair {
        # MARGIN_REPAIR_STAGE=global_route repairs the stage's own result
        # again, whose margin blockages are already in place.
        set repair_stage [setting MARGIN_REPAIR_STAGE cts]
        read_stage $repair_stage {slow fast}
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set block [ord::get_db_block]
        set die   [$block getDieArea]
        set core  [$block getCoreArea]
        foreach name [expr {$repair_stage eq "cts" ? {met1 met2 met3 met4} : {}}] {
            set layer [[ord::get_db_tech] findLayer $name]
            set spacing [$layer getSpacing]
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$core xMin] - $spacing}] [$die yMax]
            odb::dbObstruction_create $block $layer [expr {[$core xMax] + $spacing}] [$die yMin] [$die xMax] [$die yMax]
        }
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 30 -allow_congestion
        estimate_parasitics -global_routing

        # Only the first repair of the stage is repeated. Its cells are not
        # legalized, and the nets are routed globally again for the dump.
        set area_before [cell_area]
        set before [llength [get_cells *]]
        set masters {}
        foreach cell [get_cells *] { dict set masters [get_full_name $cell] [get_property $cell ref_name] }
        global_route -start_incremental
        repair_design -slew_margin $::env(MARGIN_SLEW_PCT) -cap_margin $::env(MARGIN_CAP_PCT)
        global_route -end_incremental -congestion_iterations 30 -allow_congestion
        estimate_parasitics -global_routing
        set resized 0
        foreach cell [get_cells *] {
            set name [get_full_name $cell]
            if {[dict exists $masters $name] && [dict get $masters $name] ne [get_property $cell ref_name]} { incr resized }
        }
        set repair_line [format "repair %s slew_margin %s cap_margin %s cells_added %d resized %d area_um2 %+.1f" \
            $repair_stage.odb $::env(MARGIN_SLEW_PCT) $::env(MARGIN_CAP_PCT) [expr {[llength [get_cells *]] - $before}] $resized \
            [expr {[cell_area] - $area_before}]]
        puts "margin_correlation: $repair_line"
    }
    default { error "margin_correlation: MARGIN_SOURCE is $source_kind, not estimate, extraction or repair" }
}

#------------------------------------------------------------------------------
# Per net
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set signal_nets {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] eq "SIGNAL"} { lappend signal_nets [$db_net getName] }
}

# Routed length of every net: detailed routes for the extraction, global
# routes for an estimate
set route_kind [expr {$source_kind eq "extraction" ? "-detailed_route" : "-global_route"}]
set length_file [file rootname $data_file].length
set names {}
foreach db_name $signal_nets { lappend names [get_full_name [get_nets $db_name]] }
report_wire_length -net $names $route_kind -file $length_file

set lengths {}
set source [open $length_file]
while {[gets $source line] >= 0} {
    if {[regexp {^[dg]rt: (\S+) ([0-9.]+) } $line -> name length]} {
        dict set lengths [string map {\\\[ \[ \\\] \]} $name] $length
    }
}
close $source

set out [open $data_file w]
puts $out "source $source_kind"
if {$source_kind eq "repair"} { puts $out $repair_line }
# Each signal net: the driver's load against its max_capacitance, and the
# slew at every pin against the pin's limit, as the timer checks them at
# ss_100C_1v60
set written 0
set skipped 0
foreach db_name $signal_nets {
    set net [get_nets -quiet $db_name]
    if {[llength $net] != 1} { error "margin_correlation: the timer finds [llength $net] nets for $db_name" }
    set name [get_full_name $net]

    sta::redirect_string_begin
    report_check_types -max_capacitance -net $net -scenes slow -digits 5 -no_line_splits
    set cap_text [sta::redirect_string_end]
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -scenes slow -digits 5 -max_count 10000 -no_line_splits
    set slew_text [sta::redirect_string_end]

    set cap ""
    foreach row [check_rows $cap_text $name] {
        lassign $row pin limit load
        set cap [list $pin $limit $load]
    }
    set worst_slew 0.0
    set worst_ratio 0.0
    set pins 0
    foreach row [check_rows $slew_text $name] {
        lassign $row pin limit slew
        incr pins
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$limit > 0} { set worst_ratio [expr {max($worst_ratio, $slew / $limit)}] }
    }

    # A net without a load has no check to compare.
    if {$cap eq "" || $pins < 2} { incr skipped; continue }
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : -1}]
    puts $out [format "net %s %s %s %s %.5f %.5f %d %.2f" $name {*}$cap $worst_slew $worst_ratio $pins $length]
    incr written
}
close $out
puts "margin_correlation: $source_kind, $written signal nets written to $data_file, $skipped without a check"
