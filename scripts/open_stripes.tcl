# Reserved M7 stripes of the abstract

lassign $argv raw_file stripes_file lef_file
proc stop {text} {
    puts stderr "open_stripes: $text"
    exit 1
}

# Read the die and the stripes in database units
set channel [open $stripes_file]
set stripes {}
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        dbu {
            set dbu [lindex $line 1]
        }
        die {
            set die [lrange $line 1 4]
        }
        stripe {
            lappend stripes [lrange $line 1 2]
        }
        "" {}
        default {
            stop "unknown line in $stripes_file: $line"
        }
    }
}
close $channel
if {![info exists dbu] || ![info exists die] || [llength $stripes] == 0} {
    stop "$stripes_file lacks the units, the die or the stripes"
}

# Open the stripes on M7 again. The abstract closes the whole of M7,
# which would keep the fabric's nets off the tracks reserved for them.
set channel [open $raw_file]
set lef_text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $lef_text]
if {$obs_start < 0} {
    stop "no obstruction section in $raw_file"
}
set pins_text [string range $lef_text 0 [expr {$obs_start - 1}]]
set lef_text [string range $lef_text $obs_start end]
set layers [regexp -all -line {^\s*LAYER M7 ;$} $lef_text]
if {$layers != 1} {
    stop "found $layers closed M7 layers in the abstract, where one was expected"
}
set m7_block {(\n\s*LAYER M7 ;\n)\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n(?!\s*RECT)}
if {![regexp $m7_block $lef_text -> head left bottom right top]} {
    stop "the abstract closes M7 with other than one rectangle"
}
set die_microns [lmap value $die {expr {double($value) / $dbu}}]
foreach value [list $left $bottom $right $top] expected $die_microns {
    if {abs($value - $expected) > 0.0005} {
        stop "the abstract closes M7 over $left $bottom $right $top, not over the die"
    }
}

# Write one rectangle for each gap between stripes
lassign $die_microns die_left die_bottom die_right die_top
set open_rects {}
set x $die_left
foreach stripe [lsort -integer -index 0 $stripes] {
    set left [expr {double([lindex $stripe 0]) / $dbu}]
    set right [expr {double([lindex $stripe 1]) / $dbu}]
    if {$left > $x} {
        lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $die_bottom $left $die_top]
    }
    set x [expr {max($x, $right)}]
}
if {$x < $die_right} {
    lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $die_bottom $die_right $die_top]
}
regsub $m7_block $lef_text "\\1[join $open_rects \n]\n" lef_text
set channel [open $lef_file.new w]
puts -nonewline $channel $pins_text$lef_text
close $channel
file rename -force $lef_file.new $lef_file
puts "open_stripes: wrote $lef_file, M7 open over [llength $stripes] reserved stripes"
