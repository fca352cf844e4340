# Synthesis with gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [setting SYNTH_THREADS 4]

# Libraries: standard cells first, since the first sets the units, macros last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
    if {$lib ne "none"} {
        read_liberty $lib
    }
}
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# SLVT cells count as larger, so that they stay on the paths that need them
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Sources
set blackboxes [setting SYNTH_BLACKBOXES none]
set options [list -top $top]
if {$blackboxes ne "none"} {
    foreach module $blackboxes {
        lappend options -blackbox $module
    }
}
read_rtl {*}$options {*}[setting SYNTH_FILES]
set_reset_inputs [setting SYNTH_RESETS]

# Keep every register of the RTL, with its polarity, for the later checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep module borders for the breakdown, optimizing across them
set_keep_hierarchy -all -across

# Constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Keep instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

synthesize -effort [setting SYNTH_EFFORT medium] -stages [file join $out stages]

# Netlist and reports
write_netlist -flat -paths [file join $out $top.v]
report_results > [file join $out results.txt]
report_estimate > [file join $out estimate.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_self_check > [file join $out self_check.txt]
write_register_record [file join $out registers.tsv]

# Cells by unit and by threshold voltage, from the flat netlist's instance names
set units [dict create]
set flavors [dict create]
set total 0
set channel [open [file join $out $top.v] r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {$master eq "module"} {
        continue
    }
    set unit "(top)"
    if {[regexp {^([^.]+)\.} $name -> first]} {
        regsub {\[[0-9]+\]$} $first "" unit
    }
    set flavor macro
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
    dict incr units $unit
    dict incr flavors $flavor
    incr total
}
close $channel

set channel [open [file join $out cells_by_unit.txt] w]
puts $channel [format "%-20s %8s %7s" unit cells share]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    puts $channel [format "%-20s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "%-20s %8d" total $total]
close $channel

set channel [open [file join $out cells_by_flavor.txt] w]
puts $channel [format "%-8s %8s %7s" flavor cells share]
foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    puts $channel [format "%-8s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $channel
puts "synth: $total cells, breakdown in [file join $out cells_by_unit.txt]"
