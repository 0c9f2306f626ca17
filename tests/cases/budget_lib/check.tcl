#==============================================================================
# check.tcl : budget Liberty of one corner at its budget edges
#==============================================================================

#------------------------------------------------------------------------------
# Budgets and clock
#------------------------------------------------------------------------------

# The lane's budgets in mode func, as its sign-off configuration states them
set period            13.333
set setup_uncertainty 0.400
set hold_uncertainty  0.050
set default_budget    [expr {0.4 * $period}]

set cases [list \
    in_valid       input  0.0 8.0 \
    {in_data[31]}  input  0.0 8.0 \
    {rb_data[0]}   input  0.0 8.0 \
    gl_rd_valid    input  0.0 9.0 \
    ctl_run        input  0.0 9.0 \
    rst_n          input  0.0 $default_budget \
    {scan_in[0]}   input  0.0 $default_budget \
    fw_valid       output 0.0 8.0 \
    {fw_data[0]}   output 0.0 8.0 \
    rb_req         output 0.0 8.0 \
    gl_rd_req      output 0.0 9.0 \
    sts_done       output 0.0 9.0 \
    in_room        output 0.0 $default_budget \
    {scan_out[0]}  output 0.0 $default_budget]
set untimed {scan_en test_mode}

# Clock insertion bounds, read from the implementation Liberty's text
set source [open $::env(BUDGET_IMPLEMENTATION_LIB)]
set text [read $source]
close $source
foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} $side]
    if {![regexp $pattern $text -> insertion($side)]} {
        error "check: no ${side}_clock_tree_path cell_rise in $::env(BUDGET_IMPLEMENTATION_LIB)"
    }
}
puts [format "check: clock insertion min %.5f max %.5f ns" $insertion(min) $insertion(max)]

#------------------------------------------------------------------------------
# Wrapper
#------------------------------------------------------------------------------

read_liberty $::env(BUDGET_LIB)
read_verilog tests/cases/budget_lib/wrapper.v
link_design budget_wrapper

# The top's clock and uncertainty, with no derate, so that each slack is the
# arc's own. The clock reaches the lane's clk pin at time 0.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

#------------------------------------------------------------------------------
# Slack at and beyond each budget
#------------------------------------------------------------------------------

set failures 0
set tolerance 0.001

proc slack_of {endpoint side} {
    set ends [find_timing_paths -to $endpoint -path_delay $side]
    if {[llength $ends] != 1} { return "none" }
    return [get_property [lindex $ends 0] slack]
}

proc expect {name endpoint side wanted} {
    upvar #0 failures failures tolerance tolerance
    set slack [slack_of $endpoint $side]
    if {$slack eq "none"} {
        set shown none
        set verdict FAIL
    } else {
        set shown [format %.4f $slack]
        set verdict [expr {abs($slack - $wanted) > $tolerance ? "FAIL" : "ok"}]
    }
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "check: %-40s %s slack %8s ns, expected %7.4f  %s" $name $side $shown $wanted $verdict]
}

# With a propagated clock an input at its budget arrives Bmax after the
# earliest register clock for setup and Bmin after the latest one for hold,
# and an output delay at its budget is Bmax counted from the latest register
# clock and Bmin from the earliest. With an ideal clock OpenSTA takes the
# clock tree paths back out of the arcs, so the budgets hold as they stand.
foreach clocking {propagated ideal} {
    if {$clocking eq "propagated"} {
        set_propagated_clock [get_clocks clk]
        set early $insertion(min)
        set late  $insertion(max)
    } else {
        unset_propagated_clock [get_clocks clk]
        set early 0.0
        set late  0.0
    }
    foreach {pin direction low high} $cases {
        set port [get_ports $pin]
        if {$direction eq "input"} {
            set endpoint [get_pins u_lane/$pin]
            set latest   [expr {$early + $high}]
            set earliest [expr {$late + $low}]
            set_input_delay -clock clk -max $latest $port
            set_input_delay -clock clk -min $earliest $port
            expect "$clocking $pin at budget" $endpoint max 0.0
            expect "$clocking $pin at budget" $endpoint min 0.0
            set_input_delay -clock clk -max [expr {$latest + 0.1}] $port
            set_input_delay -clock clk -min [expr {$earliest - 0.1}] $port
            expect "$clocking $pin 0.1 ns outside" $endpoint max -0.1
            expect "$clocking $pin 0.1 ns outside" $endpoint min -0.1
        } else {
            set endpoint $port
            set room_max [expr {$high - $late}]
            set room_min [expr {$low - $early}]
            set_output_delay -clock clk -max $room_max $port
            set_output_delay -clock clk -min $room_min $port
            expect "$clocking $pin at budget" $endpoint max 0.0
            expect "$clocking $pin at budget" $endpoint min 0.0
            set_output_delay -clock clk -max [expr {$room_max + 0.1}] $port
            set_output_delay -clock clk -min [expr {$room_min - 0.1}] $port
            expect "$clocking $pin 0.1 ns outside" $endpoint max -0.1
            expect "$clocking $pin 0.1 ns outside" $endpoint min -0.1
        }
    }
}

# Pins that the implementation does not time in mode func
foreach pin $untimed {
    set_input_delay -clock clk 0.0 [get_ports $pin]
    set ends [find_timing_paths -to [get_pins u_lane/$pin] -path_delay min_max]
    if {[llength $ends]} {
        puts "check: $pin has a timing check, and the implementation has none  FAIL"
        incr failures
    } else {
        puts "check: $pin has no timing check  ok"
    }
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# in_valid and fw_valid at their budgets, then 0.1 ns outside them
set_propagated_clock [get_clocks clk]
foreach offset {0.0 0.1} {
    puts "check: report of in_valid and fw_valid $offset ns outside their budgets"
    set_input_delay  -clock clk -max [expr {$insertion(min) + 8.0 + $offset}] [get_ports in_valid]
    set_input_delay  -clock clk -min [expr {$insertion(max) + 0.0 - $offset}] [get_ports in_valid]
    set_output_delay -clock clk -max [expr {8.0 - $insertion(max) + $offset}] [get_ports fw_valid]
    set_output_delay -clock clk -min [expr {0.0 - $insertion(min) - $offset}] [get_ports fw_valid]
    report_checks -to [get_pins u_lane/in_valid] -path_delay min_max -digits 4
    report_checks -to [get_ports fw_valid] -path_delay min_max -digits 4
}

if {$failures} {
    puts "check: $failures of the cases failed"
    exit 1
}
puts "check: every case passed"
