# Abstract view
set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/settings.tcl
read_db $::env(HANDOFF_SOURCE)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/$design.lef
puts "handoff: wrote the abstract of $design"
