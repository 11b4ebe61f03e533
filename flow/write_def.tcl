# DEF of a database, for a program that cannot read the router's databases
read_db $::env(LRX_ODB)
write_def $::env(LRX_DEF)
