# ============================================================================
# layout_image.tcl  Placed layout picture with the matcher highlighted
# ============================================================================

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/place.odb"}]
set image    [file normalize [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "build/flow/place.png"}]]

read_db $database

# Window flops in red, lane cells in blue, then the picture from the
# offscreen GUI, which save_image needs.
proc draw_layout {image} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {u_matcher[./]u_window[./]} $name]} {
      gui::highlight_inst $name 0
    } elseif {[regexp {u_matcher[./]g_lane.*[./]u_lane[./]} $name]} {
      gui::highlight_inst $name 2
    }
  }
  gui::set_display_controls "Nets/*" visible false
  save_image -resolution 1.0 $image
}

gui::show [list draw_layout $image] false
if {![file exists $image]} {
  puts "LAYOUT IMAGE FAIL: $image was not written"
  exit 1
}
puts "Image $image"
