set ports [lassign $argv source target]
set channel [open $source]
set text [read $channel]
close $channel

# header of the top module
set start [string first "module " $text]
set end [string first ";" $text $start]
set header [string range $text $start $end]

foreach port $ports {
    regsub -all "\[\\s,\]*\\m$port\\M(?=\[\\s,\\)\])" $header {} header
    regsub -all "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+$port\\s*;)" $text {\1wire\2\3} text
}
regsub {\(\s*,\s*} $header {(} header
set text [string replace $text $start $end $header]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
