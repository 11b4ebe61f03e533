# DEF of a database, for the scripts that compare layouts
read_db $::env(LRX_ODB)
write_def $::env(LRX_DEF)
