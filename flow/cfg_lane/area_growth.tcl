#==============================================================================
# area_growth.tcl : lane cell area by stage, kind and fence
#==============================================================================

set build_dir $::env(AREA_BUILD)
set report    $::env(AREA_REPORT)
set stages    {floorplan placed cts global_route route eco_round1 eco final}
set data_file [file rootname $report].data

set out [open $data_file w]
foreach stage $stages {
    set file $build_dir/$stage.odb
    if {![file exists $file]} { error "area_growth: $file is missing" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    puts $out "stage $stage $file"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set group  [$inst getGroup]
        puts $out [format "cell %s %s %.4f %s" [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}] \
            [expr {$group eq "NULL" ? "common" : [$group getName]}]]
    }
    odb::dbDatabase_destroy $db
}
close $out

if {[catch {exec $::env(PYTHON_EXE) flow/cfg_lane/area_growth.py $data_file $report 2>@1} message]} {
    error "area_growth: the tables were not written: $message"
}
puts "area_growth: $report"
