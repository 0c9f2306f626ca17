#==============================================================================
# scan_chains.tcl : trace and check every scan chain of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

set database [setting TOP_DB $build_dir/placed.odb]
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "scan_chains: FAIL $text"
}

proc is_flop {inst} { return [string match *__sdf* [[$inst getMaster] getName]] }

proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $name]} { return buffer }
    if {[regexp {__(inv|clkinv)_[0-9]+$} $name]} { return inverter }
    return ""
}

proc driver_of {net} {
    if {[llength [$net getBTerms]]} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list pin $iterm] } }
    return ""
}

# Whether a net comes from scan_en through buffers alone
proc on_scan_enable {net} {
    for {set depth 0} {$depth < 12 && $net ne "NULL" && $net ne $::enable_port} {incr depth} {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin" || [repeater_kind [[lindex $driver 1] getInst]] ne "buffer"} { return 0 }
        set net [[[[lindex $driver 1] getInst] findITerm A] getNet]
    }
    return [expr {$net eq $::enable_port}]
}

# A chain's last flop reaches its port through an AND gate on the scan
# enable, which holds the port low outside shift. Repair may swap its inputs.
proc is_output_gate {inst pin} {
    if {$pin ni {A B} || ![regexp {__and2_[0-9]+$} [[$inst getMaster] getName]]} { return 0 }
    set other [expr {$pin eq "A" ? "B" : "A"}]
    return [on_scan_enable [[$inst findITerm $other] getNet]]
}

# The chain members that a net reaches through buffers and inverters: scan
# inputs of flops, lane scan inputs and scan output ports, each with the
# number of inversions on the way.
proc chain_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list lane $iterm $inversions]
            } elseif {[is_output_gate $inst $pin]} {
                lappend queue [list [[$inst findITerm X] getNet] $inversions]
            } elseif {[set kind [repeater_kind $inst]] ne ""} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
                    }
                }
            }
        }
    }
    return $found
}

#------------------------------------------------------------------------------
# Scan inputs and enables of every flop
#------------------------------------------------------------------------------

set enable_port [[$block findBTerm scan_en] getNet]
set flops {}
set undriven {}
set tied {}
set not_enabled {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    dict set flops [$inst getName] ""
    set net [[$inst findITerm SCD] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq ""} {
        lappend undriven [$inst getName]
    } elseif {[lindex $driver 0] eq "pin" && [[[[lindex $driver 1] getInst] getMaster] getName] eq $kit_tie_cell} {
        lappend tied [$inst getName]
    }

    # SCE must come from scan_en through buffers alone
    if {![on_scan_enable [[$inst findITerm SCE] getNet]]} { lappend not_enabled [$inst getName] }
}
puts [format "scan_chains: %d scan flops, %d with SCD undriven, %d with SCD tied, %d with SCE not on scan_en" \
    [dict size $flops] [llength $undriven] [llength $tied] [llength $not_enabled]]
foreach {label names} [list "SCD undriven" $undriven "SCD tied" $tied "SCE not on scan_en" $not_enabled] {
    if {[llength $names]} { fail "[llength $names] flops with $label, such as [lrange $names 0 2]" }
}

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------

set lane_index {u_lane_nw 0 u_lane_ne 1 u_lane_sw 2 u_lane_se 3}
set chain_domain {16 clk 17 clk 18 clk 19 clk 20 ring_clk}
for {set index 0} {$index <= 20} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set lanes {}
    set inversions 0
    set last ""
    set status open
    for {set step 0} {$step < 5000} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {$last eq "" ? "scan_in\[$index\]" : $last}]
            set status [expr {[llength $loads] ? "branches into [llength $loads] after $after" : "stops at $after"}]
            break
        }
        lassign [lindex $loads 0] kind target count
        incr inversions $count
        if {$kind eq "port"} {
            set status [expr {$target eq "scan_out\[$index\]" ? "closed" : "ends on $target"}]
            break
        }
        if {$kind eq "lane"} {
            set lane [[$target getInst] getName]
            set pin [[$target getMTerm] getName]
            lappend lanes "$lane/$pin"
            regexp {\[([0-9]+)\]} $pin -> bit
            if {$index != 4 * [dict get $lane_index $lane] + $bit} { fail "scan_in\[$index\] reaches $lane/$pin" }
            set net [[[$target getInst] findITerm "scan_out\[$bit\]"] getNet]
            set last "$lane/scan_out\[$bit\]"
            continue
        }
        set name [$target getName]
        if {[dict get $flops $name] ne ""} { set status "meets [dict get $flops $name] again at $name"; break }
        dict set flops $name $index
        incr length
        set domain [clock_port [$target findITerm CLK]]
        if {![dict exists $chain_domain $index] || [dict get $chain_domain $index] ne $domain} {
            fail "chain $index holds $name, which is clocked from '$domain'"
        }
        set last $name
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} { set status "stops at $name, whose Q drives nothing"; break }
    }
    if {$status ne "closed"} { fail "chain $index $status" }
    if {[string match */stage1* $last]} { fail "chain $index ends on the synchronizer stage $last" }
    if {$inversions % 2} { puts "scan_chains: chain $index inverts" }
    set through [expr {[llength $lanes] ? "through [join $lanes {, }]" : ""}]
    puts [format "scan_chains: chain %2d %-6s %4d top flops %s" $index [lindex $status 0] $length $through]
    if {$index >= 16 && $length == 0} { fail "chain $index holds no top flop" }
}

set orphans {}
dict for {name index} $flops { if {$index eq ""} { lappend orphans $name } }
if {[llength $orphans]} { fail "[llength $orphans] flops on no chain, such as [lrange $orphans 0 2]" }

puts "scan_chains: $failures failures on $database"
if {$failures} { exit 1 }
