#==============================================================================
# lane_standin.tcl : planned outline and timing view of cfg_lane
#==============================================================================
# tclsh lane_standin.tcl OUT_DIR [WIDTH HEIGHT]
# A top run ahead of the lane flow takes these views (LANE_VIEWS=planned).

lassign $argv out_dir width height
if {$width eq ""} { set width 720.0 }
if {$height eq ""} { set height 480.0 }
file mkdir $out_dir

#------------------------------------------------------------------------------
# Ports by group
#------------------------------------------------------------------------------

# name width direction edge
set ports {
    fw_valid            1  output north
    fw_addr             9  output north
    fw_word             6  output north
    fw_data            32  output north
    rb_req              1  output north
    rb_addr             9  output north
    rb_word             6  output north
    rb_valid            1  input  north
    rb_data            32  input  north
    clk                 1  input  inner
    rst_n               1  input  inner
    scan_en             1  input  inner
    test_mode           1  input  inner
    scan_in             4  input  inner
    scan_out            4  output inner
    in_valid            1  input  inner
    in_data            32  input  inner
    in_room             1  output inner
    gl_rd_req           1  output inner
    gl_rd_frame         9  output inner
    gl_rd_bank          2  input  inner
    gl_rd_valid         1  input  inner
    gl_rd_data         26  input  inner
    gl_rd_uncorr        1  input  inner
    gl_wr_req           1  output inner
    gl_wr_frame         9  output inner
    gl_wr_data         26  output inner
    gl_wr_poison        1  output inner
    gl_wr_bank          2  input  inner
    ctl_run             1  input  inner
    ctl_mode            2  input  inner
    ctl_start           1  input  inner
    ctl_pause           1  input  inner
    ctl_hold            1  input  inner
    ctl_inj_mask        3  input  inner
    ctl_inj_bit        18  input  inner
    ctl_inj_frame       9  input  inner
    ctl_inj_word        6  input  inner
    ctl_inj_header      1  input  inner
    ctl_inj_count       2  input  inner
    sts_idle            1  output inner
    sts_done            1  output inner
    sts_resync          1  output inner
    sts_resync_rep      3  output inner
    sts_resync_frame    9  output inner
    sts_mismatch        1  output inner
    sts_mismatch_frame  9  output inner
    sts_mismatch_count  5  output inner
    sts_inj_done        1  output inner
}

set bits {}
foreach {name size direction edge} $ports {
    if {$size == 1} {
        lappend bits [list $name $direction $edge $name 0]
    } else {
        for {set i 0} {$i < $size} {incr i} { lappend bits [list "$name\[$i\]" $direction $edge $name $size] }
    }
}

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

proc track {x} { return [format %.3f [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]] }

set north [lsearch -all -inline -index 2 $bits north]
set inner [lsearch -all -inline -index 2 $bits inner]

# North pins are spread over the middle of the edge, inner-end pins are packed
# on every second met2 track from 10 um inside the east end.
set north_pitch 4.6
set north_x0 [expr {($width - $north_pitch * ([llength $north] - 1)) / 2.0}]
set inner_pitch 0.92
set inner_x0 [expr {$width - 10.0 - $inner_pitch * ([llength $inner] - 1)}]

set lef [open [file join $out_dir cfg_lane.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
puts $lef "MACRO cfg_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc pin {lef name direction x y0 y1} {
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT\n      LAYER met2 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.14}] $y0 [expr {$x + 0.14}] $y1]
    puts $lef "    END\n  END $name"
}

set index 0
foreach bit $north {
    pin $lef [lindex $bit 0] [lindex $bit 1] [track [expr {$north_x0 + $index * $north_pitch}]] [expr {$height - 1.0}] $height
    incr index
}
set index 0
foreach bit $inner {
    pin $lef [lindex $bit 0] [lindex $bit 1] [track [expr {$inner_x0 + $index * $inner_pitch}]] 0.0 1.0
    incr index
}

# Supply stripes on met4 as the lane grid plans them
set stripe_pitch 27.14
set stripe_width 1.6
set stripes {VPWR {} VGND {}}
for {set x 13.57} {$x + $stripe_width < $width} {set x [expr {$x + $stripe_pitch}]} {
    dict lappend stripes VPWR $x
    if {$x + $stripe_pitch / 2.0 + $stripe_width < $width} { dict lappend stripes VGND [expr {$x + $stripe_pitch / 2.0}] }
}
foreach {net use} {VPWR POWER VGND GROUND} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER met4 ;"
    foreach x [dict get $stripes $net] {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x 5.0 [expr {$x + $stripe_width}] [expr {$height - 5.0}]]
    }
    puts $lef "    END\n  END $net"
}

# Obstructions leave the pin ends of met2 and the gaps between stripes on met4 free
puts $lef "  OBS"
puts $lef [format "    LAYER met1 ;\n      RECT 0 0 %.3f %.3f ;" $width $height]
puts $lef [format "    LAYER met2 ;\n      RECT 0 2.0 %.3f %.3f ;" $width [expr {$height - 2.0}]]
puts $lef [format "    LAYER met3 ;\n      RECT 0 0 %.3f %.3f ;" $width $height]
set edges [lsort -real [concat [dict get $stripes VPWR] [dict get $stripes VGND]]]
set left 0.0
puts $lef "    LAYER met4 ;"
foreach x $edges {
    if {$x - 0.5 > $left} { puts $lef [format "      RECT %.3f 0 %.3f %.3f ;" $left [expr {$x - 0.5}] $height] }
    set left [expr {$x + $stripe_width + 0.5}]
}
puts $lef [format "      RECT %.3f 0 %.3f %.3f ;" $left $width $height]
puts $lef "  END\nEND cfg_lane\n\nEND LIBRARY"
close $lef

#------------------------------------------------------------------------------
# Timing views
#------------------------------------------------------------------------------

# Every lane port is registered inside the lane. The figures hold the clock
# insertion of the lane's own tree, scaled from the slow corner.
set open_brace "\{"
set close_brace "\}"
foreach {corner scale} {ss_100C_1v60 1.0 tt_025C_1v80 0.55 ff_n40C_1v95 0.4} {
    set clock_to_out [expr {1.4 * $scale}]
    set setup        [expr {0.45 * $scale}]
    set hold         [expr {0.05 * $scale}]
    set lib [open [file join $out_dir cfg_lane_$corner.lib] w]
    puts $lib "library (cfg_lane_$corner) $open_brace"
    puts $lib [join {
        {  delay_model : table_lookup ;}
        {  time_unit : "1ns" ;}
        {  voltage_unit : "1V" ;}
        {  current_unit : "1mA" ;}
        {  capacitive_load_unit (1, pf) ;}
        {  pulling_resistance_unit : "1kohm" ;}
        {  leakage_power_unit : "1nW" ;}
        {  input_threshold_pct_rise : 50 ;}
        {  input_threshold_pct_fall : 50 ;}
        {  output_threshold_pct_rise : 50 ;}
        {  output_threshold_pct_fall : 50 ;}
        {  slew_lower_threshold_pct_rise : 10 ;}
        {  slew_upper_threshold_pct_rise : 90 ;}
        {  slew_lower_threshold_pct_fall : 10 ;}
        {  slew_upper_threshold_pct_fall : 90 ;}
        {  default_max_transition : 1.5 ;}
        {  lu_table_template (load) { variable_1 : total_output_net_capacitance ; index_1 ("0.001, 0.02, 0.1, 0.3") ; }}
    } "\n"]
    foreach {name size direction edge} $ports {
        if {$size > 1} {
            puts $lib "  type (${name}_bus) $open_brace base_type : array ; data_type : bit ; bit_width : $size ; bit_from : [expr {$size - 1}] ; bit_to : 0 ; downto : true ; $close_brace"
        }
    }
    puts $lib "  cell (cfg_lane) $open_brace\n    area : [expr {$width * $height}] ;\n    is_macro_cell : true ;\n    dont_touch : true ;"
    foreach {name size direction edge} $ports {
        if {$size > 1} {
            puts $lib "    bus ($name) $open_brace\n      bus_type : ${name}_bus ;"
        } else {
            puts $lib "    pin ($name) $open_brace"
        }
        puts $lib "      direction : $direction ;"
        if {$name eq "clk"} {
            puts $lib "      clock : true ;\n      capacitance : 0.01 ;"
        } elseif {$direction eq "input"} {
            puts $lib "      capacitance : 0.004 ;"
            foreach {type value} [list setup_rising $setup hold_rising $hold] {
                puts $lib [string map [list TYPE $type VALUE $value] {      timing () { related_pin : "clk" ; timing_type : TYPE ;
        rise_constraint (scalar) { values ("VALUE") ; }
        fall_constraint (scalar) { values ("VALUE") ; } }}]
            }
        } else {
            set delay [format "%.3f, %.3f, %.3f, %.3f" $clock_to_out [expr {$clock_to_out + 0.04 * $scale}] [expr {$clock_to_out + 0.2 * $scale}] [expr {$clock_to_out + 0.6 * $scale}]]
            set slew [format "%.3f, %.3f, %.3f, %.3f" [expr {0.03 * $scale}] [expr {0.08 * $scale}] [expr {0.3 * $scale}] [expr {0.9 * $scale}]]
            puts $lib [string map [list DELAY $delay SLEW $slew] {      max_capacitance : 0.3 ;
      timing () { related_pin : "clk" ; timing_type : rising_edge ;
        cell_rise (load) { values ("DELAY") ; }
        cell_fall (load) { values ("DELAY") ; }
        rise_transition (load) { values ("SLEW") ; }
        fall_transition (load) { values ("SLEW") ; } }}]
        }
        puts $lib "    $close_brace"
    }
    puts $lib "  $close_brace\n$close_brace"
    close $lib
}
