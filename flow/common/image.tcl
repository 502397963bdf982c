set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source flow/common/platform.tcl
source flow/$level/config.tcl
read_db build/$level/$stage.odb

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

# routed: the wiring by layer, without fill
# placed: cells grey, the named groups in colour, no wiring
if {$stage eq "final"} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    # the supply straps would hide the tiles, banks and cells
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area $area -width $image_width runs/${level}_route.png
} else {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set colour 0
    foreach pattern $image_groups {
        select -type Inst -name $pattern -highlight $colour
        incr colour
    }
    save_image -area $area -width $image_width runs/${level}_${stage}.png
}
