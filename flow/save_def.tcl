# A stage's database as DEF, for tools that cannot read the database
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
