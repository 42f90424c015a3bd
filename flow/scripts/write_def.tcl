# DEF of a database, for the layout picture
read_db $::env(ODB)
write_def $::env(DEF)
