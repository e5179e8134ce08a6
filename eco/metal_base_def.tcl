# Base DEF for the layer record

read_db $::env(DLT_ODB)
puts "Writing $::env(DLT_DEF) from $::env(DLT_ODB)"
write_def $::env(DLT_DEF)
