# Picture of a routed database for the run records. Power and ground nets are hidden, so the signal routing and the
# macros show. At 0.5 um a pixel the cells of one row merge, and the file stays small enough to keep with the records.

read_db $::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}
