# DEF of a saved stage for the layout picture
set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb
write_def build/$level/$stage.picture.def
