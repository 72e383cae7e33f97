read_db $::env(ODB)

# The image is saved from inside gui::show, once the viewer is up. Saved straight
# from a script run with -gui, it can come out empty. The resolution is in microns
# per pixel.
# WINDOW, a box in microns (x0 y0 x1 y1), shows part of the block in place of the whole.
set die [[ord::get_db_block] getDieArea]
set height [expr {double([$die dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
if {[info exists ::env(WINDOW)]} {
  lassign $::env(WINDOW) x0 y0 x1 y1
  set height [expr {double($y1 - $y0)}]
}
set ::resolution [expr {$height / $::env(HEIGHT)}]

# A routed design shows its signal wires and fill. A placed one shows cells and
# shapes only, without the supply straps on Metal5 and TopMetal1.
set ::routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

gui::show {
  gui::fit
  if {!$::routed} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal5" visible false
  }
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells named by HIGHLIGHT, a list of glob patterns, each in a colour of its own.
  if {[info exists ::env(HIGHLIGHT)]} {
    set group 0
    foreach pattern $::env(HIGHLIGHT) {
      select -type Inst -name $pattern -highlight $group
      incr group
    }
  }
  if {[info exists ::env(WINDOW)]} {
    save_image -resolution $::resolution -area $::env(WINDOW) $::env(PNG)
  } else {
    save_image -resolution $::resolution $::env(PNG)
  }
} false
