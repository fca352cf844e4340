# Extraction of a routed layout

# Read the layout from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Give the cut layers the platform's via resistance
# The technology LEF gives the cuts none. The platform's wire file names each cut's value for
# estimates, in kilohms.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

# Blank the extraction date, so that a rebuild gives the same file
set spef_file [open $::env(SPEF_OUT)]
set spef_text [read $spef_file]
close $spef_file
regsub {\*DATE "[^"]*"} $spef_text {*DATE ""} spef_text
set spef_file [open $::env(SPEF_OUT) w]
puts -nonewline $spef_file $spef_text
close $spef_file
puts "extraction: wrote $::env(SPEF_OUT)"
