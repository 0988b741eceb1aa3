create_clock -name clock -period 1071.8 [get_ports clock]
set_input_delay 480 -clock clock [get_ports {enable scan_en data*}]
set_output_delay 430 -clock clock [get_ports result*]
