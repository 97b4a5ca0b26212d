# Placement picture, drawn by KLayout from a DEF
read_db $::env(IMAGE_DB)
set def [file rootname [file normalize $::env(IMAGE_PNG)]].def
write_def $def
puts "image: wrote $def"
