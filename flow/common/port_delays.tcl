# port delays of a constraints file, each as {direction patterns {max VALUE min VALUE}}
# The file is read in an interpreter whose commands only record the delays, so that each command keeps the port
# names and values that the file gives.
proc read_port_delays {sdc} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set parser [interp create]
    $parser eval {
        set delays {}
        proc unknown {args} {}
        proc source {args} {}
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc get_ports {patterns} {
            return $patterns
        }
        proc record {direction args} {
            set values {}
            for {set i 0} {$i < [llength $args] - 1} {incr i} {
                set word [lindex $args $i]
                if {$word in {-max -min}} {
                    incr i
                    dict set values [string range $word 1 end] [lindex $args $i]
                } elseif {$word in {-clock -reference_pin}} {
                    incr i
                }
            }
            lappend ::delays [list $direction [lindex $args end] $values]
        }
        proc set_input_delay {args} {
            record input {*}$args
        }
        proc set_output_delay {args} {
            record output {*}$args
        }
    }
    set status [catch {$parser eval $text} message]
    set delays [expr {$status ? "" : [$parser eval {set delays}]}]
    interp delete $parser
    if {$status} {
        error "cannot read the delays of $sdc: $message"
    }
    return $delays
}
