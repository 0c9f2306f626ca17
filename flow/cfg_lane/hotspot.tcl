#==============================================================================
# hotspot.tcl : lane routing hot spots by net class and function
#==============================================================================

set database   $::env(HOTSPOT_DB)
set guide_file $::env(HOTSPOT_GUIDE)
set report     $::env(HOTSPOT_REPORT)
set data_file  [file rootname $report].data
set threshold  [expr {[info exists ::env(HOTSPOT_PERCENT)] ? $::env(HOTSPOT_PERCENT) : 90}]

foreach file [list $database $guide_file] {
    if {![file exists $file] || [file size $file] == 0} { error "hotspot: $file is missing or empty" }
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} { error "hotspot: $database holds no global-route usage" }

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

set out [open $data_file w]
puts $out "database $database"
puts $out "guides $guide_file"
puts $out "threshold $threshold"
puts $out "dbu $dbu"

#------------------------------------------------------------------------------
# Grid and fences
#------------------------------------------------------------------------------

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "gridx [$grid getGridX] [$die xMax]"
puts $out "gridy [$grid getGridY] [$die yMax]"
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    puts $out "fence [string map {_fence {}} [$region getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    puts $out "layer $name [$layer getDirection]"
    for {set j 0} {$j < $rows} {incr j} {
        set values {}
        for {set i 0} {$i < $columns} {incr i} {
            lappend values [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]
        }
        puts $out "usage $name $j $values"
    }
}

#------------------------------------------------------------------------------
# Cells and nets
#------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set group  [$inst getGroup]
    set group  [expr {$group eq "NULL" ? "common" : [$group getName]}]
    puts $out [format "cell %s %s %.4f %s %s %s" [$inst getName] [$master getName] \
        [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $group]
}

foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    puts $out "net [$net getName] $type"
    foreach iterm [$net getITerms] {
        puts $out "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        puts $out "port [$bterm getName] [$bterm getIoType] [um [$box xMin]] [um [$box yMin]]"
    }
}
close $out

#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

if {[catch {exec $::env(PYTHON_EXE) flow/cfg_lane/hotspot.py $data_file $guide_file $report 2>@1} message]} {
    error "hotspot: the tables were not written: $message"
}
puts "hotspot: $report"
