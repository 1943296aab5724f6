# ----------------------------------------------------------------------
# layout_picture.tcl: PNG of a placed or routed database
# ----------------------------------------------------------------------

# Usage: HDS_DB=db.odb HDS_PNG=out.png QT_QPA_PLATFORM=offscreen \
#        openroad -exit -no_init scripts/layout_picture.tcl
# HDS_ROUTING=1 draws the signal wires too.
read_db $::env(HDS_DB)
set routing [expr {[info exists ::env(HDS_ROUTING)] && $::env(HDS_ROUTING)}]

# The image is drawn by the GUI, started hidden
set view [string map [list @ROUTING@ $routing] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    if {!@ROUTING@} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }

    # Fill, taps and the supply mesh would cover the routed cells
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.25 $::env(HDS_PNG)
}]
gui::show $view false

if {![file exists $::env(HDS_PNG)]} {
    puts stderr "no picture written"
    exit 1
}
