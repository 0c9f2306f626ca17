#==============================================================================
# scan.tcl : scan flip-flops and clock gate test enables of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

read_views
read_verilog [setting TOP_INPUT $build_dir/synth.v]
link_design $design

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} { error "scan: port scan_en drives no net" }

#------------------------------------------------------------------------------
# Flip-flops
#------------------------------------------------------------------------------

# Every kit flop sky130_fd_sc_hd__dfXXX_N has the scan twin sdfXXX_N with the
# same pins plus SCD and SCE. SCD stays open until the chains are stitched.
set replaced 0
set missing {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $cell -> base]} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    set name [$inst getName]
    if {$twin eq "NULL"} { lappend missing "$name ($cell)"; continue }

    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set target [$scan findITerm [[$iterm getMTerm] getName]]
        if {$target eq "NULL"} { error "scan: $twin has no pin [[$iterm getMTerm] getName]" }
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

# Synthesis ties SCE of the gates it infers low. The root gates of the RTL
# already take their test enable and keep it.
set joined 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    set tied 1
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $kit_tie_cell} { set tied 0 }
        }
        if {[llength [$net getBTerms]]} { set tied 0 }
    }
    if {!$tied} { incr kept; continue }
    $sce disconnect
    $sce connect $enable_net
    incr joined
}
puts "scan: $joined inferred clock gates take scan_en on SCE, $kept gates keep their own"

# Ties that held those pins low may now drive nothing.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_tie_cell} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    incr removed
}
puts "scan: removed $removed unused tie cells"
foreach net [$block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

#------------------------------------------------------------------------------
# Chain domains
#------------------------------------------------------------------------------

# Chains 16 to 19 take the flops on clk, chain 20 those on ring_clk.
set domains {}
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] [$inst getName]
}
dict for {port flops} $domains {
    if {$port eq ""} { error "scan: [llength $flops] flops with no clock port, such as [lindex $flops 0]" }
    set chains [expr {$port eq "ring_clk" ? 1 : 4}]
    puts [format "scan: %-9s %5d flops, %d chains of at most %d" $port [llength $flops] $chains [expr {([llength $flops] + $chains - 1) / $chains}]]
}

stage_done scan [setting TOP_OUTPUT $build_dir/scan.odb]
write_verilog [file rootname [setting TOP_OUTPUT $build_dir/scan.odb]].v
