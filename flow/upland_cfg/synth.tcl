#==============================================================================
# synth.tcl : synthesis of the top around the hardened lanes
#==============================================================================

source flow/common/synth.tcl

# The netlist keeps cfg_lane's default parameters on each black-box
# instance, which the timer's Verilog reader refuses. The lane is hardened,
# so its instances are written without them.
set handle [open $netlist]
set text [read $handle]
close $handle
set stripped [regsub -all {(\mcfg_lane\s+)#\((?:[^()]|\([^()]*\))*\)\s+} $text {\1} text]
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
puts "synth: removed the parameters of $stripped cfg_lane instances"
