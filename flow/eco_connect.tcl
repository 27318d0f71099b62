source flow/common.tcl
read_db [file join $build eco_start.odb]
set block [ord::get_db_block]
set held_layers {Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2}
set fanout_limit 8

proc fail {message} {
    puts "eco connect: FAIL $message"
    exit 1
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# The start's own wiring faults are counted, so that the splice can hold the ECO to adding none.
set start_wiring_faults [check_wiring]

# EDITS
# A net that loses a pin, and a new one, is routed whole. A net that only gains pins keeps its wire and gets a branch.
set lost {}
set gained {}
set created {}
set file [open $::env(ECO_EDITS)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin net_name]} {
        fail "unread line: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    # Spares and their ties are dont_touch. The mark is lifted for the edit and set again after it.
    set kept {}
    foreach object [list $inst $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            fail "$inst_name/$pin is already on $net_name"
        }
        lappend lost [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
    lappend gained $net_name
    puts "eco connect: $inst_name/$pin [expr {$old ne "NULL" ? [$old getName] : "open"}] -> $net_name"
}

set lost [lsort -unique $lost]
set created [lsort -unique $created]
set rerouted [lsort -unique [concat $lost $created]]
set branched {}
foreach net_name [lsort -unique $gained] {
    if {$net_name ni $rerouted} {
        lappend branched $net_name
    }
}

# NET CHECKS
# A net that is routed anew must hold no wire on the frozen layers, and no net may pass the fanout limit.
foreach net_name [concat $rerouted $branched] {
    set net [$block findNet $net_name]
    if {[loads $net] > $fanout_limit} {
        fail "$net_name has [loads $net] loads, over the limit of $fanout_limit: it needs a spare buffer"
    }
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
        fail "$net_name has no driver"
    }
}
foreach net_name $rerouted {
    set net [$block findNet $net_name]
    set frozen {}
    foreach layer [wire_layers $net] {
        if {$layer in $held_layers} {
            lappend frozen $layer
        }
    }
    if {[llength $frozen]} {
        fail "$net_name loses a pin but has wire on $frozen"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# RESULT
set nets [open [file join $build eco_nets.tcl] w]
puts $nets [list set eco_rerouted $rerouted]
puts $nets [list set eco_branched $branched]
puts $nets [list set eco_start_wiring_faults $start_wiring_faults]
close $nets
puts "eco connect: [llength $rerouted] nets routed anew ($rerouted), [llength $branched] branched ($branched)"
write_db [file join $build eco_connected.odb]
write_def [file join $build eco_connected.def]
