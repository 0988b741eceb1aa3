# overflow of the global routes
# The global router keeps a route with a few overflowing gcells, which detailed routing then clears, so the overflow
# is counted here and the stage stops on any violation that detailed routing leaves.
set overflow 0
set overflow_cells 0
if {[file exists $::env(OUT)/congestion.rpt]} {
    set source [open $::env(OUT)/congestion.rpt]
    foreach {match count} [regexp -all -inline {congestion:([0-9]+)} [read $source]] {
        incr overflow $count
        incr overflow_cells
    }
    close $source
}
puts "global route: overflow $overflow in $overflow_cells gcells"
