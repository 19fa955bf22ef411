# Picture of the routed design
set out $::env(BUILD)
read_db $out/closed.odb
set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Off screen, save_image draws only with an explicit area
save_image -area $area -width 1600 $out/route/layout.png
