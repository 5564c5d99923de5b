# DEF of a stage's database, for the checks and for tools that cannot read the router's database
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
