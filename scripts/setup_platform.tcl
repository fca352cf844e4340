# Technology setup

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/setup_platform.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out

# Macros that the memory release withdrew
set withdrawn {fakeram_256x64}

# Figures for the tile macro's power
set tile_macro fakeram7_256x32
set tile_bits [expr {256 * 32}]
set clock_hz 1.35e9
set target_mw [expr {1.5 * $tile_bits / 16384.0}]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Start from an empty macro set
puts "setup: kit $kit"
file delete -force $out
foreach folder {lef lib gds} {
    file mkdir [file join $out $folder]
}

# Find the kit's macros by their LEF class
set macros {}
foreach lef [lsort [glob -directory [file join $kit lef] *.lef]] {
    set text [read_text $lef]
    if {![regexp {(?n)^MACRO\s+(\S+)\s*$} $text -> name]} {
        continue
    }
    if {![regexp {\n\s*CLASS\s+BLOCK\s*;} $text]} {
        continue
    }
    dict set macros $name lef $lef
}
if {![dict size $macros]} {
    puts stderr "setup: no macro LEF found under $kit/lef"
    exit 1
}

# Copy every macro but the withdrawn ones
set manifest {}
foreach name [dict keys $macros] {
    if {$name in $withdrawn} {
        puts "setup: $name is withdrawn and left out"
        continue
    }
    set views [list lef]
    file copy [dict get $macros $name lef] [file join $out lef $name.lef]
    set lib [file join $kit lib NLDM $name.lib]
    if {[file exists $lib]} {
        file copy $lib [file join $out lib $name.lib]
        lappend views lib
    }
    set gds [file join $kit gds $name.gds]
    if {[file exists $gds]} {
        file copy $gds [file join $out gds $name.gds]
        lappend views gds
    }
    lappend manifest "$name [join $views ,]"
}
foreach name $withdrawn {
    if {![dict exists $macros $name]} {
        puts "setup: note: $name is not in this kit"
    }
}
write_text [file join $out withdrawn.txt] "[join $withdrawn \n]\n"
write_text [file join $out macros.txt] "[join $manifest \n]\n"
puts "setup: [llength $manifest] macros in $out"

# Rescale the tile macro's energy
#
# The kit's Liberty charges a fixed energy on both clock edges with no
# condition, plus leakage, which gives about five times the specified power
# at 1.35 GHz. Scale the clock energy and the leakage by one factor so that a
# macro clocked at 1.35 GHz draws 1.5 mW per 16 kbit (0.75 mW for 8 kbit).
# The signal pins' energy is set to zero because the specified figure is per
# access and must not grow with data activity. Timing tables are untouched.
set source [file join $kit lib NLDM $tile_macro.lib]
set lines [split [read_text $source] \n]

set table ""
set clock_energy {}
set leakage {}
foreach line $lines {
    if {[regexp {^\s*(?:rise|fall)_power\s*\(\s*(\S+?)\s*\)} $line -> table]} {
        continue
    }
    if {[string match *clkslew $table] && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> numbers]} {
        lappend clock_energy {*}[split [string map {" " ""} $numbers] ,]
        set table ""
    }
    if {[regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set leakage $value
    }
}
set edge_energy [lsort -unique -real $clock_energy]
if {[llength $edge_energy] != 1 || $leakage eq ""} {
    puts stderr "setup: $source no longer has one clock energy and one leakage figure"
    exit 1
}

# Energy is in pJ (pF x V^2) and leakage in uW, as the file's units give
set kit_mw [expr {2 * $edge_energy * $clock_hz * 1e-9 + $leakage * 1e-3}]
set scale [expr {$target_mw / $kit_mw}]
set new_energy [format %.6f [expr {$edge_energy * $scale}]]
set new_leakage [format %.4f [expr {$leakage * $scale}]]

set result {}
set table ""
set changed 0
foreach line $lines {
    if {[regexp {^\s*(?:rise|fall)_power\s*\(\s*(\S+?)\s*\)} $line -> table]} {
        lappend result $line
        continue
    }
    if {$table ne "" && [regexp {^(\s*values\s*\(\s*)"([^"]*)"(.*)$} $line -> before numbers after]} {
        set count [llength [split $numbers ,]]
        set value [expr {[string match *clkslew $table] ? $new_energy : 0.0}]
        set line "$before\"[join [lrepeat $count $value] {, }]\"$after"
        set table ""
        incr changed
    }
    if {[regexp {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+(.*)$} $line -> before after]} {
        set line "$before$new_leakage$after"
    }
    lappend result $line
}
if {$changed == 0} {
    puts stderr "setup: no energy table found in $source"
    exit 1
}

set note [format {/* Run-time view: energy and leakage scaled by %.5f to %.2f mW at %.2f GHz, signal pin energy zero, timing as in the kit */} \
    $scale $target_mw [expr {$clock_hz * 1e-9}]]
set text [join $result \n]
regsub {^(library\s*\([^)]*\)\s*\{)} $text "\\1\n    $note" text
write_text [file join $out lib $tile_macro.lib] $text

set check_mw [expr {2 * $new_energy * $clock_hz * 1e-9 + $new_leakage * 1e-3}]
set figures [list \
    "macro $tile_macro" \
    "kit_clock_energy_pj $edge_energy" \
    "kit_leakage_uw $leakage" \
    "kit_power_mw [format %.3f $kit_mw]" \
    "scale [format %.5f $scale]" \
    "clock_energy_pj $new_energy" \
    "leakage_uw $new_leakage" \
    "power_mw [format %.4f $check_mw]"]
write_text [file join $out $tile_macro.power.txt] "[join $figures \n]\n"
puts "setup: $tile_macro at [format %.2f [expr {$clock_hz * 1e-9}]] GHz: kit [format %.3f $kit_mw] mW, run-time view [format %.4f $check_mw] mW ($changed energy tables rewritten)"
