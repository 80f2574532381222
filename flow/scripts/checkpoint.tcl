# Stage checkpoint: the database for the next stage and a DEF for sign-off and pictures

set checkpoint $::env(FLOW_OUT)
write_db $checkpoint.odb
write_def $checkpoint.def
puts "checkpoint: $checkpoint.odb $checkpoint.def"
