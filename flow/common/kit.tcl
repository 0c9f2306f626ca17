#==============================================================================
# kit.tcl : sky130hd views used by the OpenROAD stages
#==============================================================================

set kit_dir          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_tech_lef     $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set kit_cell_lef     $kit_dir/lef/sky130_fd_sc_hd.lef
set kit_slow_lib     $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit_typical_lib  $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set kit_fast_lib     $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

set kit_site         unithd
set kit_tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set kit_tie_cell     sky130_fd_sc_hd__conb_1
set kit_row_height   2.72
set kit_site_width   0.46

set kit_dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Routing estimates before extraction, taken from the platform's correlated
# layer values where they lie.
proc kit_wire_rc {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# extract_parasitics keeps its result in the database, where the timer does
# not read it: without read_spef every net has no wire at all (on the routed
# lane, 18,660 unannotated drivers). Each scene gets the kit's extraction
# rules of its corner, written to DIR/SCENE.spef and read back for it.
set kit_rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set kit_rcx_rules [dict create \
    slow    $kit_rcx_dir/rules.openrcx.sky130A.max.calibre \
    typical $kit_rcx_dir/rules.openrcx.sky130A.nom.calibre \
    fast    $kit_rcx_dir/rules.openrcx.sky130A.min.calibre]

#
# Extraction changes the router's wires in the database that it reads: a
# detailed route later in the same session stopped on them (DRT-1010,
# non-orthogonal wires). A stage that routes after extracting names its
# routed DATABASE file, which is then extracted in a session of its own.
proc kit_extract {dir scenes {database ""}} {
    file mkdir $dir
    if {$database ne ""} {
        set ::env(EXTRACT_DB) $database
        set ::env(EXTRACT_DIR) $dir
        set ::env(EXTRACT_SCENES) $scenes
        if {[catch {exec openroad -no_init -exit flow/common/extract.tcl > $dir/extract.log 2>@1} message]} {
            error "kit_extract: extraction of $database failed, see $dir/extract.log"
        }
    } else {
        foreach scene $scenes {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file [dict get $::kit_rcx_rules $scene]
            write_spef $dir/$scene.spef
        }
    }
    foreach scene $scenes {
        if {[llength $scenes] > 1} {
            read_spef -corner $scene $dir/$scene.spef
        } else {
            read_spef $dir/$scene.spef
        }
    }
    # Drivers without a load (unused SRAM outputs) and tie cells may stay
    # unannotated; any other driver fails.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
        error "kit_extract: no annotation report"
    }
    set loaded {}
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            if {[string match *__conb_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
        } else {
            # An input port whose net has no wire, such as a port that
            # drives nothing inside the block
            set port [get_ports -quiet $name]
            if {$port eq ""} { lappend loaded $name; continue }
            set net [get_nets -quiet $name]
        }
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
        lappend loaded $name
    }
    if {[llength $loaded] > 0} {
        error "kit_extract: the timer reads no parasitics on [llength $loaded] loaded drivers, such as [lrange $loaded 0 4]"
    }
    puts "kit_extract: $scenes from $dir, $bare drivers without parasitics, none of them loaded"
}
