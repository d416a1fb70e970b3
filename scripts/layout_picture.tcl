# Layout picture

source [file join [file dirname [info script]] picture_layout.tcl]

# Hide the fill cells and the supply nets
# At this scale they cover the wires and the logic.
set options {}
foreach {control value} {
  "Instances/Physical/Fill cell" false
  Nets/Power false
  Nets/Ground false
} {
  lappend options -display_option [list $control $value]
}

# Draw the whole die
puts "picture: writing $image"
save_image -width $width {*}$options $image
