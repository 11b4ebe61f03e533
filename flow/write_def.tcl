# DEF of a level's database, for the tools that cannot read it

read_db $::env(LRX_ODB)
write_def $::env(LRX_DEF)
