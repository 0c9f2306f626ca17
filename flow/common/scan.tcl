#==============================================================================
# scan.tcl : replace flip-flops by their scan twins
#==============================================================================

source flow/common/kit.tcl

proc setting {name args} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "scan: $name is not set"
}

set top         [setting SCAN_TOP]
set netlist     [setting SCAN_NETLIST]
set database    [setting SCAN_OUT]
set enable_port [setting SCAN_ENABLE_PORT scan_en]
set skip        [setting SCAN_SKIP ""]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_liberty $kit_slow_lib
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set library [[lindex [[ord::get_db] getLibs] 0] getName]
set enable_net [[$block findBTerm $enable_port] getNet]
if {$enable_net eq "NULL"} { error "scan: port $enable_port drives no net" }

#------------------------------------------------------------------------------
# Flip-flops
#------------------------------------------------------------------------------

# Each kit flop sky130_fd_sc_hd__dfXXX_N has the twin sky130_fd_sc_hd__sdfXXX_N
# with the same pins plus SCD and SCE. A flop without a twin stops the stage.
set replaced 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $cell -> base]} continue
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
    if {$skipped} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { lappend missing "$name ($cell)"; continue }

    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} { error "scan: $twin has no pin $pin" }
        $target connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr replaced
}
if {[llength $missing]} { error "scan: no scan twin for [join $missing {, }]" }
puts "scan: replaced $replaced flip-flops"

#------------------------------------------------------------------------------
# Clock gate test enables
#------------------------------------------------------------------------------

# Synthesis ties the SCE pins of the gates that it infers low. Gates whose
# test enable the RTL drives keep it.
set joined 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} continue
    set net [$sce getNet]
    set tied 1
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set tied 0 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $kit_tie_cell} { set tied 0 }
        }
    }
    if {!$tied} {
        incr kept
        continue
    }
    if {$net ne "NULL"} { $sce disconnect }
    $sce connect $enable_net
    incr joined
}
puts "scan: $joined clock gates enabled by $enable_port, $kept keep their own test enable"

# Ties that held the gates' SCE low now drive nothing.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_tie_cell} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { set used 1 }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: removed $removed unused tie cells"

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

write_db $database
write_verilog [file rootname $database].v
