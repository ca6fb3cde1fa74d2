# placement of a block with the ECO's new and resized cells highlighted
# env: PICTURE_DB, PICTURE_OUT, optional PICTURE_CELLS (file with one instance name a line)
# run as: openroad -exit scripts/eco_picture.tcl (the drawing needs the GUI, started offscreen)
if {![info exists ::picture_drawing]} {
    set ::picture_drawing 1
    read_db $::env(PICTURE_DB)
    gui::show "source [info script]" false
} else {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    set names {}
    if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
        set file [open $::env(PICTURE_CELLS)]
        set names [split [string trim [read $file]] "\n"]
        close $file
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco_r* [$inst getName]] || [lsearch -exact $names [$inst getName]] >= 0} {
            gui::highlight_inst [$inst getName] 0
        }
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 600.0}] $::env(PICTURE_OUT)
}
