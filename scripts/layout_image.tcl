# Picture of the routed design for the README: cells, macros and signal
# wires without the supply nets, about 800 pixels wide.
# Run as: openroad -no_init -exit scripts/layout_image.tcl with
#   VCB_ODB    the routed database (6_final.odb)
#   VCB_IMAGE  the PNG to write

read_db $::env(VCB_ODB)
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 800 $::env(VCB_IMAGE)
} false
