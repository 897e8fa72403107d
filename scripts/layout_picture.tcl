# Layout picture of a database: cells, macros and supply straps
read_db $::env(DATABASE)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true

# RESOLUTION is in microns a pixel
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
