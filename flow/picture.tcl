# ----------------------------------------------------------------------------
# picture.tcl : small picture of the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(FLOW_PICTURE_DEF)

# The supply straps would hide the signal routing.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
