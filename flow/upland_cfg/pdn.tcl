#==============================================================================
# pdn.tcl : power grid of the top
#==============================================================================

source flow/upland_cfg/setup.tcl

read_db [setting TOP_INPUT $build_dir/floorplan.odb]
read_views_liberty

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

# The SRAMs name their supplies vccd1 and vssd1.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

set strap_width 1.6
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch 27.14 -offset 13.57

# Both nets alternate every 6.8 um on met5, so each 14 um band between the
# die edge and a lane row holds a strap of each, which the rows there need.
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch 13.6 -offset 3.4 -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

#------------------------------------------------------------------------------
# Macro grids
#------------------------------------------------------------------------------

# The lanes bring their supplies up on met4 stripes and the SRAMs on a met4
# ring. The top's met5 straps cross both and drop onto them.
define_pdn_grid -name lanes -macro -cells $lane_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid lanes -layers {met4 met5}

define_pdn_grid -name banks -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

foreach net {VPWR VGND} { check_power_grid -net $net }

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $floating]} { error "pdn: [llength $floating] supply pins on no net, such as [lrange $floating 0 4]" }

#------------------------------------------------------------------------------
# Feed points
#------------------------------------------------------------------------------

# Every met5 strap is fed at its west and east ends. The points go to the
# sign-off configuration as power.sources.
set sources [open $build_dir/power_sources.toml w]
puts $sources "# written by flow/upland_cfg/pdn.tcl from [setting TOP_INPUT $build_dir/floorplan.odb]"
foreach name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box getDX] < [$box getDY]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$box xMin] / double($dbu) + $strap_width / 2}] [expr {[$box xMax] / double($dbu) - $strap_width / 2}]] {
                lappend points [format {["met5", %.2f, %.2f]} $x $y]
            }
        }
    }
    if {![llength $points]} { error "pdn: $name has no met5 strap" }
    puts $sources "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    puts "pdn: $name fed at [llength $points] met5 strap ends"
}
close $sources

stage_done pdn [setting TOP_OUTPUT $build_dir/pdn.odb]
