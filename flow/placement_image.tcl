# a small picture of a placed database, clock gates highlighted
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) 3_place.sdc
gui::show "source $::env(IMAGE_VIEW)" false
