# Writes runs/LEVEL_routed.png, a picture of the level's final database about
# 800 pixels wide, for the run records (make pictures).
source flow/util.tcl
read_db $::env(BUILD_DIR)/final.odb
save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 800.0}] \
  runs/$::env(DESIGN_NAME)_routed.png
puts "wrote runs/$::env(DESIGN_NAME)_routed.png"
