proc fail {message} {
    puts "FAIL flat_parasitics: $message"
    exit 1
}

foreach name {FLOW_HOME EXTRACT_DB EXTRACT_SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file exists $env(EXTRACT_DB)]} {
    fail "missing $env(EXTRACT_DB)"
}

read_db $env(EXTRACT_DB)
if {[ord::get_db_block] eq "NULL"} {
    fail "$env(EXTRACT_DB) holds no design"
}

# The kit has one set of extraction rules, so one file serves the slow and the fast corner.
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $env(EXTRACT_SPEF)]
write_spef $env(EXTRACT_SPEF).new
file rename -force $env(EXTRACT_SPEF).new $env(EXTRACT_SPEF)
puts "PASS flat_parasitics: $env(EXTRACT_SPEF)"
