# Picture of a saved stage from its DEF, drawn without a window. Only display options reach
# such a picture, so it shows cells and pins and, once routed, the signal wires.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1400}]
set options [list \
    -display_option {Instances/Physical/* false}]

# A small picture shows the named metal layers with the supply straps, and no cut layers,
# because every cut and M1 pin makes the file several times larger.
if {[info exists ::env(IMAGE_LAYERS)]} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(IMAGE_LAYERS)} {
            lappend options -display_option [list Layers/[$layer getName] false]
        }
    }
} else {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution [expr {$width / $pixels}] {*}$options $::env(IMAGE_FILE)
