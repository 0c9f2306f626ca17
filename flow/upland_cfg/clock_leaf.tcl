#==============================================================================
# clock_leaf.tcl : clock leaf drivers sized for the clock slew limit
#==============================================================================
#
# The clock pin slew limit of 150 ps holds at the typical corner. The leaf
# balance of the tree stage puts a clkbuf_8 at the centre of an early leaf's
# flops; where those flops spread over about 100 um, the routed leaf carries
# 80 to 90 fF, and in run R3 two such leaves reached 151 and 165 ps at 27
# flops. This stage reads the routed top at the typical corner with the
# kit's extraction, and gives each clock net whose flop clock pins exceed
# the limit less a margin the next larger drive of its driver's kind. The
# resized cells alone may move in legalization, and the nets on their pins
# are routed again.

source flow/upland_cfg/setup.tcl
source flow/upland_cfg/route_clean.tcl
source flow/upland_cfg/guides.tcl

set input      [setting TOP_INPUT $build_dir/final.odb]
set output     [setting TOP_OUTPUT $build_dir/eco/clock.odb]
set lane_views [setting TOP_LANE_VIEWS $views_dir]
set report_dir [setting TOP_ECO_REPORTS $build_dir/eco/clock]
set limit      [setting TOP_CLOCK_SLEW_NS 0.150]
set margin     [setting TOP_CLOCK_SLEW_MARGIN 0.10]
set_thread_count [setting TOP_THREADS 6]
file mkdir $report_dir
set start [clock seconds]

read_db $input
read_liberty $kit_typical_lib
read_liberty $views_dir/${sram_master}_flow.lib
read_liberty $lane_views/${lane_master}_tt_025C_1v80.lib
set ::clock_tree_built 1
read_sdc [setting TOP_SDC constraints/upland_cfg.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met5 -clock met3-met5
kit_extract $report_dir/parasitics typical $input

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set threshold [expr {$limit * (1.0 - $margin)}]

# Next larger drive of each kind of clock driver in the tree
set next_size [dict create \
    sky130_fd_sc_hd__clkbuf_1  sky130_fd_sc_hd__clkbuf_2 \
    sky130_fd_sc_hd__clkbuf_2  sky130_fd_sc_hd__clkbuf_4 \
    sky130_fd_sc_hd__clkbuf_4  sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_16 \
    sky130_fd_sc_hd__dlclkp_1  sky130_fd_sc_hd__dlclkp_2 \
    sky130_fd_sc_hd__dlclkp_2  sky130_fd_sc_hd__dlclkp_4 \
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 \
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]

proc worst_clock_slew {} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $::limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin $over]
}

lassign [worst_clock_slew] worst worst_pin over
puts [format "clock_leaf: before, worst %.0f ps at %s, %d pins over %.0f ps" \
    [expr {$worst * 1000}] $worst_pin $over [expr {$limit * 1000}]]

# Drivers of the leaves over the threshold
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "clock_leaf: no single driver of [get_full_name $pin]" }
    set cell [get_cells -of_objects $driver]
    dict lappend drivers [get_full_name $cell] $slew
}

remove_fillers
set saved_guides [save_guides]
global_route -start_incremental
set resized {}
dict for {name slews} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set worst_leaf [tcl::mathfunc::max {*}$slews]
    if {![dict exists $next_size $master]} {
        puts [format "clock_leaf: %s (%s) drives %d pins up to %.0f ps and has no larger size here" \
            $name $master [llength $slews] [expr {$worst_leaf * 1000}]]
        continue
    }
    set larger [dict get $next_size $master]
    replace_cell $cell $larger
    lappend resized [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
    puts [format "clock_leaf: %s %s -> %s, %d pins up to %.0f ps" \
        $name $master $larger [llength $slews] [expr {$worst_leaf * 1000}]]
}
puts "clock_leaf: [llength $resized] clock drivers resized"

# Every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $resized $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $kit_tie_cell -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The resized cells' pins lie elsewhere, so their nets are routed again.
set touched {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "clock_leaf: [dict size $touched] nets routed again"
global_route -end_incremental
puts "clock_leaf: guides of [restore_guides $saved_guides $touched] untouched nets put back"
global_connect
set markers [route_clean $report_dir/drc.rpt [setting TOP_ECO_CLEAN_ROUNDS 3]]
puts "clock_leaf: $markers router violations"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_def [file rootname $output].def
write_verilog [file rootname $output].v
puts "clock_leaf: [expr {[clock seconds] - $start}] s"
stage_done clock_leaf $output
