# DEF of a database, for the via check of its power grid
read_db $::env(GRID_DB)
write_def $::env(GRID_DEF)
