# Session setup

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$design.cfg
set_thread_count $::env(THREADS)

# Read the cell and macro views of one corner
set corner $place_corner
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set vt_names {R RVT L LVT SL SLVT}
foreach flavor $cell_flavors {
  set vt [dict get $vt_names $flavor]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty [string map [list %CORNER% $corner] $lib]
}

# Read the layout, or the netlist at the first stage
if {[string match *.odb $::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $cell_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_IN)
  link_design $design
}

# Constraints and wire values
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $::env(OUT)/reports
