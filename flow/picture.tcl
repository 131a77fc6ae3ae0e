read_db $::env(PICTURE_DB)

set view [open $::env(BUILD_DIR)/picture_view.tcl w]
puts $view "gui::set_display_controls {Layers/*} visible [expr {[info exists ::env(PICTURE_WIRES)] ? true : false}]"
puts $view "gui::set_display_controls {Instances/*} visible true"
puts $view "save_image -width 900 $::env(PICTURE_PNG)"
close $view

gui::show "source $::env(BUILD_DIR)/picture_view.tcl" false
