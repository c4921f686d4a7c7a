# Database to DEF

read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb
write_def $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).def
