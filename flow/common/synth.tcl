#==============================================================================
# synth.tcl : Yosys synthesis of one design to sky130hd cells
#==============================================================================

yosys -import
package require json

proc setting {name args} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "synth: $name is not set"
}

set top           [setting SYNTH_TOP]
set design_json   [setting SYNTH_DESIGN_JSON]
set keep_modules  [setting SYNTH_KEEP ""]
set black_boxes   [setting SYNTH_BLACKBOX ""]
set liberty       [setting SYNTH_LIBERTY]
set extra_libs    [setting SYNTH_EXTRA_LIBS ""]
set abc_script    [setting SYNTH_ABC_SCRIPT]
set period_ps     [setting SYNTH_PERIOD_PS]
set gate_cell     [setting SYNTH_CLOCK_GATE sky130_fd_sc_hd__sdlclkp_2]
set gate_min      [setting SYNTH_CLOCK_GATE_MIN 4]
set netlist       [setting SYNTH_OUT]
set report_dir    [setting SYNTH_REPORTS]
set dont_use      [setting SYNTH_DONT_USE ""]
set parameters    [setting SYNTH_PARAMETERS ""]
set majority_map  [setting SYNTH_MAJORITY_MAP flow/common/majority_map.v]

file mkdir $report_dir [file dirname $netlist]

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads 4 --top $top]
if {[dict exists $design inc]} {
    foreach dir [dict get $design inc] { lappend slang_args -I $dir }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend slang_args -D $define }
}
foreach module $black_boxes { lappend slang_args --blackboxed-module $module }

# Parameter overrides serve trial synthesis only, such as a sweep of a
# buffer depth. The committed flow synthesizes the RTL's defaults.
foreach parameter $parameters { lappend slang_args -G $parameter }

read_liberty -lib $liberty
foreach lib $extra_libs { read_liberty -lib $lib }
read_slang {*}$slang_args {*}[dict get $design files]

# yosys-slang leaves init values on registers, which the cells cannot hold
setattr -unset init

hierarchy -check -top $top

#------------------------------------------------------------------------------
# Kept hierarchy
#------------------------------------------------------------------------------

# A parameterized module can come out of elaboration as NAME$..., so both
# spellings are marked.
foreach module $keep_modules {
    set matched 0
    foreach name [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
        set name [string trim $name]
        if {$name eq $module || [string match "${module}\$*" $name]} {
            setattr -mod -set keep_hierarchy 1 $name
            incr matched
        }
    }
    if {!$matched} { error "synth: kept module $module is not in the design" }
}

#------------------------------------------------------------------------------
# Voters
#------------------------------------------------------------------------------

# Each majority instance becomes one maj3 cell ahead of generic synthesis, so
# that ABC can neither split a voter into gates nor merge it with the logic
# that reads it.
# The front end gives every instance a module of its own (majority$...).
set voters 0
foreach name [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
    set name [string trim $name]
    if {$name eq "majority" || [string match {majority$*} $name]} {
        chtype -map $name majority
        incr voters
    }
}
if {$voters} {
    techmap -map $majority_map
    hierarchy -top $top
    puts "synth: $voters majority voters mapped to cells"
}

#------------------------------------------------------------------------------
# Generic synthesis
#------------------------------------------------------------------------------

synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt_clean -purge

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------

# SCE is tied low here and joined to scan_en by the scan stage.
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min

#------------------------------------------------------------------------------
# Register names
#------------------------------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*

#------------------------------------------------------------------------------
# Mapping
#------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $liberty {*}$dont_use_args
opt

setundef -zero

set constraints [file join $report_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $handle "set_load 0.010"
close $handle

abc -script $abc_script -liberty $liberty {*}$dont_use_args -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

#------------------------------------------------------------------------------
# Reports and netlist
#------------------------------------------------------------------------------

tee -o [file join $report_dir check.txt] check -mapped -assert
set lib_args [list -liberty $liberty]
foreach lib $extra_libs { lappend lib_args -liberty $lib }
tee -o [file join $report_dir stat.txt] stat {*}$lib_args
tee -q -o [file join $report_dir stat.json] stat -json {*}$lib_args

write_verilog -noexpr -noattr -nohex -nodec $netlist
