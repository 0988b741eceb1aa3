# Hold repair can leave a few ends under its margin (RSZ-0064), so each of those gets a buffer of its own. Hundreds of
# such ends point to a fault in the tree or the estimates, and stop the stage.
with_output_to_variable hold_ends {report_checks -path_delay min -slack_max $hold_margin -format end -group_path_count 10000}
set hold_end_pins [regexp -all -inline -line {^(\S+/\S+) \(} $hold_ends]
if {[llength $hold_end_pins] / 2 > 200} {
    error "hold ends: [expr {[llength $hold_end_pins] / 2}] ends under the margin of $hold_margin after hold repair"
}
set padded 0
foreach {line pin_name} $hold_end_pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
        error "hold ends: no pin $pin_name"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_end -net_name hold_end
    incr padded
}
puts "hold ends: $padded padded to the margin of $hold_margin"
