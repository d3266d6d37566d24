# Slice routed DEF for streaming

read_db $::env(INPUT_ODB)
file mkdir [file dirname $::env(STAGE_DEF)]
write_def $::env(STAGE_DEF)
