# ==============================================================================
# layout_image.tcl : picture of a DEF
# ==============================================================================
# Run by OpenROAD without a window, with QT_QPA_PLATFORM=offscreen. IMAGE_DEF is drawn into
# IMAGE_PNG, IMAGE_WIDTH pixels wide.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "layout_image: $name is not set"
}

foreach lef [setting LEFS] {
  read_lef $lef
}
read_def [setting IMAGE_DEF]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
# Without a window the display controls are given to save_image itself
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Instances/Physical/Fill\ cell false} {
  lappend options -display_option [list $control $value]
}

save_image -width [setting IMAGE_WIDTH 800] {*}$options [setting IMAGE_PNG]
