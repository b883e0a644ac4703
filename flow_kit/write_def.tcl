# Routed database to DEF

read_db $::env(DEF_INPUT)
write_def $::env(DEF_OUTPUT)
