gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# UNITS IN COLOUR
# Each unit's cells get a highlight group of their own, by instance name.
set group 0
foreach pattern [setting PICTURE_GROUPS] {
  select -name $pattern -type Inst -highlight $group
  incr group
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / [setting PICTURE_HEIGHT 1600]}] [setting PICTURE_FILE]
