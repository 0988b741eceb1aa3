source $::env(FLOW_DIR)/common/port_delays.tcl

# lane inputs within their budgets
# Each lane is signed off with the input delays of its own constraints, counted from the mean clock arrival at its
# registers, and the top must deliver every input 30 ps inside them (make lane-budgets). The lanes' views time a pin
# against the lane's own paths alone, which leave far more room, and the repair spends that room, for example on
# strings of small RVT buffers on the stall and operation nets. For one more setup repair every lane input takes a
# path delay that ends at its budget less the margin and a guard band of 15 ps, and the path delays are taken back
# after it. A path delay keeps the pin's setup check, so its value is the target plus what the period leaves beyond
# the pin's required time.
set lane_budget_margin 45
set source [open $::env(BLOCK_ARRIVAL_SS)]
set lane_arrival [string trim [read $source]]
close $source
set period [get_property [get_clocks core_clk] period]

proc pin_required {pin} {
    set required ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {$arrival in {INF -INF} || $slack in {INF -INF}} {
            continue
        }
        set value [expr {$arrival + $slack}]
        if {$required eq "" || $value < $required} {
            set required $value
        }
    }
    return $required
}

proc pin_arrival {pin} {
    set latest ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ni {INF -INF} && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

# targets, each lane copy from its own mean arrival
set targets {}
foreach delay [read_port_delays $::env(BLOCK_SDC)] {
    lassign $delay direction patterns values
    if {$direction ne "input" || ![dict exists $values max]} {
        continue
    }
    foreach lane [get_cells -filter "ref_name == vfma_lane" *] {
        set name [get_full_name $lane]
        set mean [expr {[clock_arrival [get_pins $name/core_clk]] + $lane_arrival}]
        set target [expr {$mean + [dict get $values max] - $lane_budget_margin}]
        foreach pattern $patterns {
            foreach pin [get_pins -quiet [list $name/$pattern $name/$pattern\[*\]]] {
                dict set targets [get_full_name $pin] $target
            }
        }
    }
}

proc lane_inputs_over {targets} {
    set over 0
    dict for {name target} $targets {
        set arrival [pin_arrival [get_pins [string map {[ \\[ ] \\]} $name]]]
        if {$arrival ne "" && $arrival > $target} {
            incr over
        }
    }
    return $over
}

set over_before [lane_inputs_over $targets]
set constrained {}
dict for {name target} $targets {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set required [pin_required $pin]
    if {$required eq ""} {
        continue
    }
    set_max_delay [expr {$target + $period - $required}] -to $pin
    lappend constrained $pin
}
repair_timing -setup
unset_path_exceptions -to $constrained
puts "lane budgets: [dict size $targets] lane inputs, $over_before past their targets before the repair,\
    [lane_inputs_over $targets] after"
