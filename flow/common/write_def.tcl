# Write a saved stage as DEF

read_db $::env(DB)
write_def $::env(DEF)
