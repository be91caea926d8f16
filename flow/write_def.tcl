# A DEF of a stage's database, for the layout picture
read_db $::env(ODB)
write_def $::env(DEF)
