#==============================================================================
# cell_count.tcl : cell counts of a synthesized netlist
#==============================================================================
# tclsh cell_count.tcl STAT_JSON

package require json
lassign $argv stat_file
set handle [open $stat_file]
set stat [json::json2dict [read $handle]]
close $handle

set design [dict get $stat design]
set total 0
set groups {flops 0 clock_gates 0 buffers 0 ties 0 macros 0 other 0}
dict for {cell count} [dict get $design num_cells_by_type] {
    set cell [string trimleft $cell \\]
    if {[string first \$ $cell] >= 0} continue
    if {![string match sky130_fd_sc_hd__* $cell]} {
        dict incr groups macros $count
        continue
    }
    incr total $count
    switch -glob -- $cell {
        *__*df*     { dict incr groups flops $count }
        *__*dlclkp* { dict incr groups clock_gates $count }
        *__buf_*    -
        *__clkbuf_* { dict incr groups buffers $count }
        *__conb_*   { dict incr groups ties $count }
        default     { dict incr groups other $count }
    }
}
puts [format "%-24s %8d" "kit cells" $total]
puts [format "%-24s %8d" "logic cells" [expr {$total - [dict get $groups buffers] - [dict get $groups ties]}]]
dict for {group count} $groups { puts [format "%-24s %8d" $group $count] }
