# A placed database as DEF, for the picture and for other tools

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
