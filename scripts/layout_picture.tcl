# Picture of a layout DEF, for openroad with QT_QPA_PLATFORM=offscreen
#   PICTURE_DEF   DEF to draw
#   PICTURE_PNG   PNG to write
#   PICTURE_WIDTH width in pixels, 1600 if unset

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The mesh would hide everything under it
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -resolution [expr {$width_um / double($pixels)}] \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
