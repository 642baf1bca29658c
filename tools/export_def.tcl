# laypnr writes databases that openroad can't read, so each stage is also
# kept as DEF
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
