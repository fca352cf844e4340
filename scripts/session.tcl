# Timing session setup

# Return a setting from the environment, or its default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# Read the kit's cells of every flavour and the macro views at one corner
proc read_corner_libraries {corner macro_libs} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty [string map [list %CORNER% $corner] $lib]
  }
}
