# Picture of the routed design for the README: cells, macros and signal
# wires without the supply nets, about 800 pixels wide.
# Run as: openroad -no_init -exit scripts/layout_image.tcl with
#   VCB_ODB        the routed database (6_final.odb)
#   VCB_IMAGE      the PNG to write
#   VCB_HIGHLIGHT  optional: a list of cells to highlight over the layout
#                  without its wires, one per line as KIND NAME (the ECO's
#                  eco1_added.txt)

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
        set file [open $highlight]
        set names {}
        foreach line [split [read $file] "\n"] {
            if {[string index $line 0] ne "#" && [regexp {^\S+\s+(\S+)} $line -> name]} {
                lappend names $name
            }
        }
        close $file
        set block [ord::get_db_block]
        set count 0
        foreach name $names {
            if {[$block findInst $name] eq "NULL"} {
                error "$highlight names $name, which the layout does not have"
            }
            gui::highlight_inst $name 0
            incr count
        }
        if {$count == 0} {
            error "$highlight names no cell"
        }
        puts "highlighted $count cells of $highlight"
    }
    save_image -width 800 $::env(VCB_IMAGE)
} false
