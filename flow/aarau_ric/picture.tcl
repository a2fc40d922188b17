# DEF of a stage for the run records' picture
read_db $::env(RIC_ODB)
write_def $::env(RIC_DEF)
