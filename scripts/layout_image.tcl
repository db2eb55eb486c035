# Picture of the routed design for the README: cells, macros and signal
# wires without the supply nets, about 800 pixels wide.
# Run as: openroad -no_init -exit scripts/layout_image.tcl with
#   VCB_ODB        the routed database (6_final.odb)
#   VCB_IMAGE      the PNG to write
#   VCB_HIGHLIGHT  optional: an instance name pattern (eco1_*, say) whose
#                  cells are highlighted over the layout without its wires

read_db $::env(VCB_ODB)
set highlight ""
if {[info exists ::env(VCB_HIGHLIGHT)]} {
    set highlight $::env(VCB_HIGHLIGHT)
}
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

    # New cells stand out only without the routing over them
    if {$highlight ne ""} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $highlight [$inst getName]]} {
                gui::highlight_inst [$inst getName] 0
                incr count
            }
        }
        if {$count == 0} {
            error "no instance matches $highlight"
        }
        puts "highlighted $count instances matching $highlight"
    }
    save_image -width 800 $::env(VCB_IMAGE)
} false
