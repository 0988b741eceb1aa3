set design [[ord::get_db_block] getName]
file mkdir $::env(OUT)
write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
write_verilog $::env(OUT)/$design.v
