# Level settings

set settings {}
set pin_sides {}
foreach level_file [lsort [glob [file join [file dirname [info script]] settings *.tcl]]] {
  source $level_file
}

proc setting {name} {
  global settings level
  return [dict get $settings $level $name]
}
