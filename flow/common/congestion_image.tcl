#==============================================================================
# congestion_image.tcl : heat map of global-route usage per gcell
#==============================================================================

set database  $::env(CONGESTION_DB)
set png_file  $::env(CONGESTION_PNG)
set data_file [file rootname $png_file].txt
set measure   [expr {[info exists ::env(CONGESTION_MEASURE)] ? $::env(CONGESTION_MEASURE) : "summed"}]
set recompute [expr {[info exists ::env(CONGESTION_RECOMPUTE)] && $::env(CONGESTION_RECOMPUTE) eq "1"}]
if {$measure ni {worst summed}} {
    error "congestion_image: CONGESTION_MEASURE is '$measure', not worst or summed"
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Usage
#------------------------------------------------------------------------------

# The global route stage keeps the router's last usage and capacity of every
# gcell in the database, so by default that is what is drawn. A database
# without it, such as the clock tree database under a global route that
# stopped on congestion (GRT-0232), can be routed again here. That route
# needs the stage's timing, which steers its critical nets, and the stage's
# margin blockages, copied here, or its overflow differs from the stage's
# first route. It has none of the stage's repairs, so the picture and the
# summary call it recomputed.
if {$recompute} {
    source $::env(CONGESTION_SETTINGS)
    read_corners {slow fast}
    set ::env(LANE_MODE) $sdc_mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    kit_wire_rc

    set_routing_layers -signal $signal_layers -clock $clock_layers
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    foreach name {met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        set spacing [$layer getSpacing]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$core xMin] - $spacing}] [$die yMax]
        odb::dbObstruction_create $block $layer [expr {[$core xMax] + $spacing}] [$die yMin] [$die xMax] [$die yMax]
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 30 -allow_congestion -verbose
    set origin "recomputed by global_route in this session from $database, as the stage's first route before repair"
} else {
    set origin "read from $database"
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion_image: $database holds no global-route usage (no gcell grid); route it first or set CONGESTION_RECOMPUTE=1"
}

# Each grid line starts a gcell, and the last gcell of a row or column
# runs on to the die edge.
set die     [$block getDieArea]
set xs      [concat [$grid getGridX] [$die xMax]]
set ys      [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows    [expr {[llength $ys] - 1}]

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    set capacity 0
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
        }
    }
    if {$capacity > 0} { lappend layers $layer }
}
if {![llength $layers]} {
    error "congestion_image: the gcell grid of $database has no capacity on any routing layer"
}
set layer_names [lmap layer $layers {$layer getName}]

#------------------------------------------------------------------------------
# Gcell values
#------------------------------------------------------------------------------

# Usage counts the routed wires and the tracks lost to blockages and to the
# layer adjustment, and capacity counts every track, so a gcell is over 100%
# exactly where the router reports overflow.
set out [open $data_file w]
puts $out "layers $layer_names"
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out [format "fence %s %.3f %.3f %.3f %.3f" [$region getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# The router keeps a gcell's usage on its edges to the east and north
# neighbours, so the last column holds no horizontal usage and the last row
# no vertical usage. Those layers are left out there rather than drawn as
# empty, and the corner gcell has no value at all.
set worst_max  0.0
set worst_sum  0.0
set summed_max 0.0
set summed_sum 0.0
set valued     0
set over       0
foreach name $layer_names { dict set layer_over $name 0 }
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set usage_total    0
        set capacity_total 0
        set worst          0.0
        set percents       {}
        set gcell_over     0
        foreach layer $layers name $layer_names {
            set direction [$layer getDirection]
            if {($direction eq "HORIZONTAL" && $i == $columns - 1) || ($direction eq "VERTICAL" && $j == $rows - 1)} {
                lappend percents -
                continue
            }
            set usage    [$grid getUsage $layer $i $j]
            set capacity [$grid getCapacity $layer $i $j]
            set usage_total    [expr {$usage_total + $usage}]
            set capacity_total [expr {$capacity_total + $capacity}]
            if {$usage > $capacity} {
                dict incr layer_over $name
                set gcell_over 1
            }
            if {$capacity > 0} {
                set percent [expr {100.0 * $usage / $capacity}]
            } elseif {$usage > 0} {
                set percent 999.0
            } else {
                set percent 0.0
            }
            set worst [expr {max($worst, $percent)}]
            lappend percents [format %.1f $percent]
        }
        if {$capacity_total > 0} {
            set summed [expr {100.0 * $usage_total / $capacity_total}]
            set worst_max  [expr {max($worst_max, $worst)}]
            set worst_sum  [expr {$worst_sum + $worst}]
            set summed_max [expr {max($summed_max, $summed)}]
            set summed_sum [expr {$summed_sum + $summed}]
            incr valued
            set values [format "%.1f %.1f" $worst $summed]
        } else {
            set values "- -"
        }
        incr over $gcell_over
        puts $out [format "gcell %.3f %.3f %.3f %.3f %s %d %s" \
            [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
            [expr {double([lindex $xs $i+1]) / $dbu}] [expr {double([lindex $ys $j+1]) / $dbu}] \
            $values $gcell_over $percents]
    }
}
if {$valued == 0} {
    error "congestion_image: no gcell of $database has a usage value"
}

#------------------------------------------------------------------------------
# Summary and picture
#------------------------------------------------------------------------------

set pitch      [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]
set layer_span "[lindex $layer_names 0]-[lindex $layer_names end]"
set per_layer  [join [lmap name $layer_names {format "%s %d" $name [dict get $layer_over $name]}] ", "]
set summary [format "grid %d x %d gcells of %.2f um on %s, worst layer max %.1f %% mean %.1f %%, summed max %.1f %% mean %.1f %%, %d gcells over 100 %% (%s)" \
    $columns $rows $pitch $layer_span $worst_max [expr {$worst_sum / $valued}] \
    $summed_max [expr {$summed_sum / $valued}] $over $per_layer]

if {$measure eq "worst"} {
    set title "[$block getName] global-route usage, worst layer of $layer_span"
} else {
    set title "[$block getName] global-route usage, summed over $layer_span"
}
puts $out "measure $measure"
puts $out "title $title"
puts $out "origin $origin"
puts $out "summary $summary"
close $out

file delete $png_file
if {[catch {exec $::env(PYTHON_EXE) flow/common/congestion_image.py $data_file $png_file 2>@1} message]} {
    error "congestion_image: the picture was not written: $message"
}
if {![file exists $png_file] || [file size $png_file] == 0} {
    error "congestion_image: $png_file is missing or empty"
}
puts "congestion_image: $origin"
puts "congestion_image: $summary"
puts "congestion_image: picture $png_file, gcell values $data_file"
