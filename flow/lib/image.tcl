read_db $::env(IMAGE_DB)

# cells, pins and straps, without the rails; IMAGE_HIDDEN names more layers to leave out
set options {}
set hidden {M1 M2 V1 V2}
if {[info exists ::env(IMAGE_HIDDEN)]} {
    lappend hidden {*}$::env(IMAGE_HIDDEN)
}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options \
    -display_option {{Misc/Scale bar} true} \
    $::env(IMAGE_PNG)
