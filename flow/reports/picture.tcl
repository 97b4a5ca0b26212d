# Layout picture
source flow/open.tcl
read_db $build/final.odb
set picture $build/reports/layout.png
if {[info exists ::env(PICTURE)]} {
    set picture $::env(PICTURE)
}

# Draw the die about 450 pixels wide, without fill cells
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron]) / 450.0}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $resolution $picture
puts "picture: wrote $picture at $resolution um a pixel"
