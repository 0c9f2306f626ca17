#==============================================================================
# report.tcl : cfg_lane timing and area at the slow corner
#==============================================================================

source flow/cfg_lane/settings.tcl

set stage    [setting LANE_REPORT_STAGE placed]
set mode     [setting LANE_REPORT_MODE func]
set out_dir  $build_dir/reports
file mkdir $out_dir

read_db $build_dir/$stage.odb
read_liberty $kit_slow_lib
set ::env(LANE_MODE) $mode
read_sdc $sdc_file
kit_wire_rc
estimate_parasitics -placement

set report [open $out_dir/${stage}_$mode.txt w]

proc say {text} {
    puts $::report $text
    puts $text
}

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells 0
set taps  0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $kit_tap_cell} { incr taps; continue }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

say [format "stage        %s" $stage]
say [format "mode         %s at ss_100C_1v60" $mode]
say [format "cells        %d (and %d taps)" $cells $taps]
say [format "cell area    %.1f um2" $area]
say [format "utilization  %.2f %%" [expr {100.0 * $area / $core_area}]]
say [format "wns          %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say [format "tns          %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "hold wns     %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

#------------------------------------------------------------------------------
# Worst paths
#------------------------------------------------------------------------------

# Logic levels count the cells between the start point and the end point,
# buffers and inverters included. A port counts as the top instance, so the
# start and the end take one place each in the list.
say ""
say [format "%-8s %-6s %-48s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} { lappend cells [get_full_name $inst] }
    }
    set cells [lsort -unique $cells]
    set levels [expr {[llength $cells] - 2}]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end   [get_full_name [$path_end pin]]
    say [format "%-8.3f %-6d %-48s %s" [sta::time_sta_ui [$path_end slack]] [expr {max(0, $levels)}] $start $end]
}

close $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $out_dir/${stage}_${mode}_paths.txt
