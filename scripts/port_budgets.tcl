#==============================================================================
# port_budgets.tcl : lane port budgets against the top's arrivals
#==============================================================================

source flow/common/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set step       [setting BUDGET_STEP top]
set mode       [setting BUDGET_MODE func]
set corner     [setting BUDGET_CORNER ss_100C_1v60]
set out_dir    [setting BUDGET_OUT build/port_budgets]
set parasitics [setting BUDGET_PARASITICS extract]
set lane_table [setting BUDGET_LANE_TABLE $out_dir/lane_${mode}_$corner.txt]
set_thread_count 2

set corner_libs   [dict create ss_100C_1v60 $kit_slow_lib ff_n40C_1v95 $kit_fast_lib]
set corner_scenes [dict create ss_100C_1v60 slow ff_n40C_1v95 fast]

# Setup is judged at the slow corner, hold at both.
set corner_sides  [dict create ss_100C_1v60 {max min} ff_n40C_1v95 {min}]

# Each port list is compared in the mode in which its ports carry data. The
# chains carry data only while they shift. In func the functional ports do,
# and scan_in reaches only the scan inputs of flops whose multiplexers select
# their data inputs, although the timer times those pins all the same. The
# reset and test inputs are compared in both modes, since scan_en is timed
# only in shift, and a port that a mode holds constant is reported as such.
set mode_lists [dict create \
    func  {quadrant_out quadrant_in stream_in bank_out bank_in control_in status_out other_in other_out} \
    shift {chain_in chain_out other_in}]
set top_sdcs [dict create func constraints/upland_cfg.sdc shift constraints/upland_cfg_shift.sdc]

if {$step ni {lane top}} { error "port_budgets: unknown step $step" }
if {![dict exists $mode_lists $mode]} { error "port_budgets: unknown mode $mode" }
if {![dict exists $corner_libs $corner]} { error "port_budgets: unknown corner $corner" }
if {$parasitics ni {extract estimate}} { error "port_budgets: unknown parasitics $parasitics" }
set sides [dict get $corner_sides $corner]
file mkdir $out_dir

proc require_file {path} {
    if {![file exists $path]} { error "port_budgets: $path is missing" }
}

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

# Extracted parasitics of a routed database, or the placement estimate of
# one that is not routed yet
proc load_parasitics {level} {
    if {$::parasitics eq "extract"} {
        kit_extract $::out_dir/parasitics/${level}_$::corner [dict get $::corner_scenes $::corner]
    } else {
        kit_wire_rc
        estimate_parasitics -placement
    }
}

#==============================================================================
# Lane: budgets and clock insertion
#==============================================================================

if {$step eq "lane"} {
    set lane_db  [setting BUDGET_LANE_DB build/cfg_lane/final.odb]
    set lane_sdc [setting BUDGET_LANE_SDC constraints/cfg_lane.sdc]
    require_file $lane_db
    require_file $lane_sdc

    read_db $lane_db
    read_liberty [dict get $corner_libs $corner]

    # The top drives the clock pin from its own tree, whose arrival and slew
    # the top's session measures, so the copy drops the driving cell.
    set source [open $lane_sdc]
    set text [read $source]
    close $source
    set sdc_copy $out_dir/cfg_lane_${mode}_$corner.sdc
    set copy [open $sdc_copy w]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        puts $copy $line
    }
    close $copy

    set ::env(LANE_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc_copy

    #--------------------------------------------------------------------------
    # Budgets as the timer holds them
    #--------------------------------------------------------------------------

    set written $out_dir/cfg_lane_${mode}_${corner}_written.sdc
    write_sdc -no_timestamp $written
    set source [open $written]
    set lines [split [read $source] "\n"]
    close $source

    set budgets {}
    set uncertainty {}
    foreach line $lines {
        if {[regexp {^set_driving_cell .*\{clk\}} $line]} {
            error "port_budgets: the clock port keeps a driving cell in $written"
        }
        if {[string match "set_clock_uncertainty *" $line]} {
            if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \{?clk\}?$} $line -> check value]} {
                error "port_budgets: cannot read '$line' in $written"
            }
            dict set uncertainty $check $value
            continue
        }
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|rise|fall|add_delay))*)(?: -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$} \
                  $line -> value clock flags ports]} {
            error "port_budgets: cannot read '$line' in $written"
        }
        if {$clock ne "clk"} { error "port_budgets: '$line' in $written is not relative to clk" }
        set limits {min max}
        if {[string match "* -min*" $flags] && ![string match "* -max*" $flags]} { set limits min }
        if {[string match "* -max*" $flags] && ![string match "* -min*" $flags]} { set limits max }

        # Where rise and fall differ, the tighter budget binds: the smaller
        # late delay and the larger early one.
        foreach port $ports {
            foreach limit $limits {
                set budget $value
                if {[dict exists $budgets $port $limit]} {
                    set old [dict get $budgets $port $limit]
                    set budget [expr {$limit eq "max" ? min($old, $value) : max($old, $value)}]
                }
                dict set budgets $port $limit $budget
            }
        }
    }
    foreach check {setup hold} {
        if {![dict exists $uncertainty $check]} { error "port_budgets: no $check uncertainty on clk in $written" }
    }

    #--------------------------------------------------------------------------
    # Port groups
    #--------------------------------------------------------------------------

    # The groups are the port lists of the constraints' budget section. Each
    # list's name ends in the direction of its ports.
    set group_lists [lsort -unique [concat {*}[dict values $mode_lists]]]
    set compared [dict get $mode_lists $mode]
    set clock_ports [get_full_name [get_property [get_clocks clk] sources]]
    set grouped {}
    set rows {}
    set elsewhere {}
    foreach list $group_lists {
        if {![info exists ::$list]} { error "port_budgets: $lane_sdc defines no port list $list" }
        regexp {^(\w+)_(in|out)$} $list -> group suffix
        foreach pattern [set ::$list] {
            if {![llength [get_ports -quiet $pattern]]} { error "port_budgets: $pattern of $list matches no port of the lane" }
        }
        set ports [get_ports [set ::$list]]
        foreach port $ports {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {[dict exists $grouped $name]} { error "port_budgets: $name is in both $list and [dict get $grouped $name]" }
            if {$direction ne [dict get {in input out output} $suffix]} { error "port_budgets: $name in $list is an $direction" }
            dict set grouped $name $list
            if {$list ni $compared} {
                dict lappend elsewhere $list $name
                continue
            }
            foreach limit {min max} {
                if {![dict exists $budgets $name $limit]} { error "port_budgets: $name has no $limit delay in $written" }
            }

            # A compared port that the mode does not hold constant must
            # reach or leave a register inside the lane, or its budget
            # bounds nothing.
            set state timed
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                set state constant
            } else {
                set paths [expr {$suffix eq "in" ? [find_timing_paths -from $port -path_delay max] : [find_timing_paths -to $port -path_delay max]}]
                if {![llength $paths]} { error "port_budgets: $name is compared in $mode, but the lane times no path through it" }
            }
            lappend rows [list $name $suffix $group [dict get $budgets $name min] [dict get $budgets $name max] $state]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [dict exists $grouped $name]} continue
        if {[get_property $port direction] ni {input output bidirect}} continue
        error "port_budgets: $name belongs to no port list of $lane_sdc"
    }

    #--------------------------------------------------------------------------
    # Mean insertion against the slew at the clock pin
    #--------------------------------------------------------------------------

    load_parasitics lane

    # The insertion grows with the slew at the clock pin, so the top reads
    # it at the slew that its own tree delivers.
    set table [open $lane_table w]
    puts $table "# $lane_db, $lane_sdc, $corner, parasitics $parasitics"
    puts $table "mode $mode"
    puts $table "period [get_property [get_clocks clk] period]"
    puts $table "uncertainty [dict get $uncertainty setup] [dict get $uncertainty hold]"
    foreach transition {0.0 0.1 0.2 0.4 0.8 1.5} {
        set_input_transition $transition [get_ports $clock_ports]
        set mean [mean_clock_arrival clk]
        puts $table [format "insertion %.3f %.4f" $transition $mean]
    }
    foreach row $rows {
        puts $table "port [join $row { }]"
    }
    dict for {list names} $elsewhere {
        dict for {other lists} $mode_lists {
            if {$list in $lists} { puts $table "elsewhere $list $other [llength $names]" }
        }
    }
    close $table
    puts "port_budgets: lane $mode $corner: [llength $rows] ports in [llength $compared] lists compared, wrote $lane_table"
    exit 0
}

#==============================================================================
# Top: arrivals and required times at the lanes' pins
#==============================================================================

set top_db   [setting BUDGET_TOP_DB build/upland_cfg/final.odb]
set top_sdc  [setting BUDGET_TOP_SDC [dict get $top_sdcs $mode]]
# The lane's views are written in the flow mode, with scan_en free, and a
# session in shift reads them too: an input's arrival needs only the pin's
# load, and each chain ends on a flop whose clock-to-output arc is the same
# in both modes.
set lane_lib [setting BUDGET_LANE_LIB build/cfg_lane/views/cfg_lane_$corner.lib]
set sram_lib [setting BUDGET_SRAM_LIB $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set report   [setting BUDGET_REPORT $out_dir/port_budgets_${mode}_$corner.txt]
set lanes    {u_lane_nw u_lane_ne u_lane_sw u_lane_se}
foreach path [list $top_db $top_sdc $lane_lib $sram_lib $lane_table] { require_file $path }

set report_file [open $report w]
proc report {text} {
    puts $text
    puts $::report_file $text
}

#------------------------------------------------------------------------------
# Lane table
#------------------------------------------------------------------------------

set insertion {}
set ports {}
set elsewhere {}
set source [open $lane_table]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^mode (\w+)$} $line -> table_mode]} continue
    if {[regexp {^period ([0-9.]+)$} $line -> period]} continue
    if {[regexp {^uncertainty ([0-9.]+) ([0-9.]+)$} $line -> setup_uncertainty hold_uncertainty]} continue
    if {[regexp {^insertion ([0-9.]+) ([0-9.]+)$} $line -> transition mean]} {
        if {[llength $insertion] && $transition <= [lindex $insertion end-1]} {
            error "port_budgets: the insertion rows of $lane_table are out of order"
        }
        lappend insertion $transition $mean
        continue
    }
    if {[regexp {^port (\S+) (in|out) (\w+) (-?[0-9.]+) (-?[0-9.]+) (timed|constant)$} $line -> name direction group low high state]} {
        lappend ports [list $name $direction $group $low $high $state]
        continue
    }
    if {[regexp {^elsewhere (\w+) (\w+) (\d+)$} $line -> list other count]} {
        lappend elsewhere "$list ($count pins) in $other"
        continue
    }
    error "port_budgets: cannot read '$line' in $lane_table"
}
close $source
if {![info exists period] || ![info exists setup_uncertainty] || [llength $insertion] < 4 || ![llength $ports]} {
    error "port_budgets: $lane_table is incomplete"
}
if {![info exists table_mode] || $table_mode ne $mode} {
    error "port_budgets: $lane_table does not hold the lane's budgets of mode $mode"
}

# Mean insertion at a slew, linear between the measured transitions
proc lane_insertion {slew} {
    set points $::insertion
    if {$slew < [lindex $points 0] || $slew > [lindex $points end-1]} {
        error "port_budgets: a slew of $slew ns at a lane's clock pin lies outside the lane's table"
    }
    foreach {low_slew low_mean} $points {high_slew high_mean} [lrange $points 2 end] {
        if {$high_slew eq "" || $slew > $high_slew} continue
        return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
}

#------------------------------------------------------------------------------
# Design, views and constraints
#------------------------------------------------------------------------------

read_db $top_db
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
read_liberty $lane_lib

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
load_parasitics top

set top_period [get_property [get_clocks clk] period]
if {abs($top_period - $period) > 0.001} {
    error "port_budgets: the top's clk period of $top_period ns is not the lane's $period ns"
}

#------------------------------------------------------------------------------
# Timer queries
#------------------------------------------------------------------------------

# Arrivals (ns) at a pin on one side, as {edge time} pairs: of clk itself
# with clock set, else of the data that clk launched
proc clk_arrivals {pin side {clock 0}} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] (.*)$} [$path tag] -> name rest]} continue
                if {$name ne "clk" || $clock != [string match "(clock *" $rest]} continue
                lappend found $edge [ns [$path arrival]]
            }
            $paths finish
        }
    }
    return $found
}

# Required time (ns) at an output pin for the paths that clk captures, the
# earliest on the late side and the latest on the early side. Each edge's
# worst path gives it from the pin's arrival and that path's slack. Where
# the pin holds several arrivals, the one that makes the requirement
# tightest is taken.
proc clk_required {pin side} {
    set arrivals [clk_arrivals $pin $side]
    set required ""
    foreach edge {rise fall} {
        set times [lmap {found time} $arrivals { expr {$found eq $edge ? $time : [continue]} }]
        set ends [find_timing_paths -${edge}_through $pin -to [get_clocks clk] -path_delay $side -group_path_count 1]
        foreach end $ends {
            if {![llength $times]} { error "port_budgets: a path runs through [get_full_name $pin] without a clk arrival there" }
            set slack [ns [$end slack]]
            if {$side eq "max"} {
                set time [expr {[tcl::mathfunc::min {*}$times] + $slack}]
                if {$required eq "" || $time < $required} { set required $time }
            } else {
                set time [expr {[tcl::mathfunc::max {*}$times] - $slack}]
                if {$required eq "" || $time > $required} { set required $time }
            }
        }
    }
    return $required
}

#------------------------------------------------------------------------------
# Measurement
#------------------------------------------------------------------------------

set failures 0
set untimed {}
set rows_checked 0
set worst_margin ""

report [format "port_budgets: mode %s compares %d pins of each lane in %s" \
    $mode [llength $ports] [join [dict get $mode_lists $mode] {, }]]
foreach text $elsewhere {
    report "port_budgets: mode $mode leaves $text"
}
set held [lmap port $ports { expr {[lindex $port 5] eq "constant" ? [lindex $port 0] : [continue]} }]
if {[llength $held]} {
    report "port_budgets: mode $mode holds [join $held {, }] constant in the lane, so they bound nothing"
}

foreach side $sides {
    # Arrivals are searched on demand, and a slack query fills them before
    # the pins' own paths are read.
    sta::worst_slack_cmd $side

    foreach lane $lanes {
        set cell [get_cells -quiet $lane]
        if {$cell eq "" || [get_property $cell ref_name] ne "cfg_lane"} {
            report "port_budgets: $lane is not a cfg_lane instance of the top"
            incr failures
            continue
        }

        # Reference: the mean of early and late clk at the lane's clock pin,
        # plus the lane's own mean insertion at that pin's slew
        set clock_pin [get_pins $lane/clk]
        set clock_times {}
        foreach clock_side {min max} {
            foreach {edge time} [clk_arrivals $clock_pin $clock_side 1] {
                if {$edge eq "rise"} { lappend clock_times $time }
            }
        }
        if {![llength $clock_times]} {
            report "port_budgets: clk does not reach $lane/clk"
            incr failures
            continue
        }
        set clock_arrival [expr {([tcl::mathfunc::min {*}$clock_times] + [tcl::mathfunc::max {*}$clock_times]) / 2.0}]
        set slew [get_property $clock_pin slew_${side}_rise]
        set lane_mean [lane_insertion $slew]
        set reference [expr {$clock_arrival + $lane_mean}]

        set worst {}
        set counts {}
        set timed {}
        set constants {}
        foreach port $ports {
            lassign $port name direction group low high
            set key [list $group $direction]
            dict incr counts $key
            set pin [get_pins -quiet $lane/$name]
            if {$pin eq ""} {
                report "port_budgets: $lane has no pin $name"
                incr failures
                continue
            }
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                dict incr constants $key
                continue
            }
            set budget [expr {$side eq "max" ? $high : $low}]

            # An input budget bounds the arrival less the reference.
            if {$direction eq "in"} {
                set times [lmap {edge time} [clk_arrivals $pin $side] { set time }]
                if {![llength $times]} { dict lappend untimed [list $side {*}$key] $lane/$name; continue }
                set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
                set measured [expr {$arrival - $reference}]
            } else {
                set required [clk_required $pin $side]
                if {$required eq ""} { dict lappend untimed [list $side {*}$key] $lane/$name; continue }

                # A late output delay B lets the lane's data reach the pin at the
                # reference plus the period, less B and the lane's setup
                # uncertainty, so the outside delay that the top imposes is that
                # sum less its required time at the pin, and it must not exceed B.
                # An early delay B holds the data until the reference plus the hold
                # uncertainty, less B, so the reference plus that uncertainty, less
                # the top's early required time, must be at least B.
                if {$side eq "max"} {
                    set measured [expr {$period + $reference - $setup_uncertainty - $required}]
                } else {
                    set measured [expr {$reference + $hold_uncertainty - $required}]
                }
            }
            set margin [expr {$side eq "max" ? $budget - $measured : $measured - $budget}]
            dict incr timed $key
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 3]} {
                dict set worst $key [list $name $measured $budget $margin]
            }
        }

        report ""
        report [format "port_budgets: %s %s %s %s, reference %.3f ns = clk pin %.3f ns + lane insertion %.3f ns at %.3f ns slew" \
            $lane $mode $corner $side $reference $clock_arrival $lane_mean $slew]
        report [format "  %-9s %-9s %-7s %-22s %9s %8s %8s" group direction pins "worst pin" measured budget margin]
        dict for {key total} $counts {
            lassign $key group direction
            set count [expr {[dict exists $timed $key] ? [dict get $timed $key] : 0}]
            set constant [expr {[dict exists $constants $key] ? [dict get $constants $key] : 0}]
            set pins "$count/[expr {$total - $constant}]"
            if {![dict exists $worst $key]} {
                report [format "  %-9s %-9s %-7s %-22s %9s %8s %8s  FAIL, no pin timed" $group $direction $pins - - - -]
                incr failures
                continue
            }
            lassign [dict get $worst $key] name measured budget margin
            set verdict [expr {$margin < 0 ? "  FAIL" : ""}]
            if {$margin < 0} { incr failures }
            incr rows_checked
            if {$worst_margin eq "" || $margin < $worst_margin} { set worst_margin $margin }
            report [format "  %-9s %-9s %-7s %-22s %9.3f %8.3f %8.3f%s" $group $direction $pins $name $measured $budget $margin $verdict]
        }
    }
}

# Pins that no path of clk reaches, such as unloaded outputs, are listed and
# left out of the margins. Pins held constant by the mode are not counted.
if {[dict size $untimed]} {
    report ""
    dict for {key names} $untimed {
        report "port_budgets: [join $key { }]: [llength $names] pins without a clk path, such as [join [lrange $names 0 3] {, }]"
    }
}

report ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set worst_text [expr {$worst_margin eq "" ? "none" : [format "%.3f ns" $worst_margin]}]
report [format "port_budgets: %s %s %s: %d rows, worst margin %s, %d failures, parasitics %s %s" \
    $mode $corner [join $sides /] $rows_checked $worst_text $failures $parasitics $verdict]
close $report_file
exit [expr {$failures ? 1 : 0}]
