read_db $::env(IMAGE_DB)

# cells, pins and straps, without the rails
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/V2 false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(IMAGE_PNG)
