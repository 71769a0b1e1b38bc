read_db $::env(SME_ODB)
write_def $::env(SME_DEF)
