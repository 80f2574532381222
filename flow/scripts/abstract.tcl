# Abstract for the level above: a LEF and one timing view per corner

# Each corner runs in a session of its own, since with several corners loaded every view takes
# the slow corner's clock-to-output.
set level $::env(LEVEL)
set corner $::env(FLOW_CORNER)
set out_dir build/$level/abstract
file mkdir $out_dir

# Functional constraints without set_driving_cell, which the model would fold into every arc
set source [open constraints/$level.sdc]
set lines [split [read $source] \n]
close $source
set sdc_file $out_dir/${level}_views.sdc
set view [open $sdc_file w]
puts $view "set ::sdc_mode func"
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view $line
    }
}
close $view

source flow/scripts/open.tcl

# Clocks through the built tree, and the routed wires as extracted in the final stage
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# Rectangles in nanometres
proc nm {values} {
    lmap value $values { expr {round($value * 1000)} }
}

# Pieces of a rectangle outside another
proc subtract {rect hole} {
    lassign $rect x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $rect]
    }
    set pieces {}
    if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} { lappend pieces [list $x1 $low $hx1 $high] }
    if {$hx2 < $x2} { lappend pieces [list $hx2 $low $x2 $high] }
    return $pieces
}

if {$corner eq "SS"} {
    # Shapes within a micron of the edge are written as drawn, and the rest of each layer is closed.
    # Merged, the pin stubs on the edge covered the gaps between the pins, and the wires of the level
    # above broke the end-of-line keep-out at the pins that they reached.
    set lef_file $out_dir/$level.lef
    write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $lef_file

    # Obstructions cut back from the signal pins
    # The level's own wire on each pin is written as an obstruction, which has no net, so the wire
    # that lands on the pin from above breaks the end-of-line keep-out against it (341 markers along
    # the facing edges of four partitions in a check of the routed top). Every obstruction is cut back
    # to pin_clearance (nm) around the signal pins of its layer; what lies there is the pin's own net,
    # or space.
    set pin_clearance 50
    set source [open $lef_file]
    set text [read $source]
    close $source
    set obs_at [string first "\n  OBS\n" $text]
    set obs_end [string first "\n  END\n" $text $obs_at]
    if {$obs_at < 0 || $obs_end < 0} {
        error "abstract: no obstructions in $lef_file"
    }

    set holes {}
    foreach {match body} [regexp -all -inline {\n  PIN \S+\n(.*?)\n  END \S+} [string range $text 0 $obs_at]] {
        if {![regexp {USE SIGNAL} $body]} continue
        set layer ""
        foreach line [split $body \n] {
            if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
            if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
                lassign [nm [list $x1 $y1 $x2 $y2]] x1 y1 x2 y2
                dict lappend holes $layer [list [expr {$x1 - $pin_clearance}] [expr {$y1 - $pin_clearance}] \
                    [expr {$x2 + $pin_clearance}] [expr {$y2 + $pin_clearance}]]
            }
        }
    }

    set obstructions "\n  OBS"
    set layer ""
    set cut 0
    foreach line [split [string range $text [expr {$obs_at + 7}] $obs_end] \n] {
        if {[regexp {LAYER (\S+) ;} $line -> layer]} {
            append obstructions "\n$line"
        } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            set pieces [list [nm [list $x1 $y1 $x2 $y2]]]
            if {[dict exists $holes $layer]} {
                foreach hole [dict get $holes $layer] {
                    set pieces [concat {*}[lmap piece $pieces { subtract $piece $hole }]]
                }
                if {$pieces ne [list [nm [list $x1 $y1 $x2 $y2]]]} {
                    incr cut
                }
            }
            foreach piece $pieces {
                append obstructions [format "\n     RECT  %s ;" [join [lmap value $piece { format %.3f [expr {$value / 1000.0}] }]]]
            }
        }
    }
    set target [open $lef_file w]
    puts -nonewline $target "[string range $text 0 [expr {$obs_at - 1}]]$obstructions[string range $text $obs_end end]"
    close $target
    puts "abstract: $cut obstructions cut back from [llength [concat {*}[dict values $holes]]] signal pin shapes"
}
