read_db $::env(ODB)

# The image is saved from inside gui::show, once the viewer is up. Saved straight
# from a script run with -gui, it can come out empty. The resolution is in microns
# per pixel.
set die [[ord::get_db_block] getDieArea]
set height [expr {double([$die dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
  save_image -resolution $::resolution $::env(PNG)
} false
