# Layout picture of a stage database, run as
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/common/picture.tcl
# with PICTURE_DB, PICTURE_PNG and, optionally, PICTURE_ZOOM (x0 y0 x1 y1 as
# fractions of the die), PICTURE_GRID=1 to show the supply nets and
# PICTURE_CLOCK=1 to show the clock nets alone.

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {![info exists ::env(PICTURE_GRID)] || $::env(PICTURE_GRID) ne "1"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) eq "1"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
}

# save_image needs an explicit area when the window is offscreen
set zoom {0 0 1 1}
if {[info exists ::env(PICTURE_ZOOM)] && $::env(PICTURE_ZOOM) ne ""} {
    set zoom $::env(PICTURE_ZOOM)
}
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
lassign $zoom x0 y0 x1 y1
set area [list [expr {$x0 * $width}] [expr {$y0 * $height}] [expr {$x1 * $width}] [expr {$y1 * $height}]]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
exit
