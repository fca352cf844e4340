# Open extraction in a layout session

# Write the layout as DEF, extract it in the open flow and read the parasitics back
# The parasitics are read for each corner of a session of several, and the constraints again on
# them.
set ::open_extraction_script [file join [file dirname [file normalize [info script]]] open_extraction.tcl]
proc read_open_extraction {stem} {
  global session_corners
  write_def $stem.def
  exec env DEF_IN=$stem.def SPEF_OUT=$stem.spef openroad -no_splash -no_init -threads $::env(THREADS) \
    -exit $::open_extraction_script > $stem.log 2>@1
  if {[llength $session_corners] > 1} {
    foreach session_corner $session_corners {
      read_spef -corner $session_corner $stem.spef
    }
  } else {
    read_spef $stem.spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
