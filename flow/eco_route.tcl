source flow/settings.tcl
set build $::env(LAYOUT_DIR)
source [file join $build eco_nets.tcl]
file mkdir [file join $build reports]

# SCRATCH DESIGN
# Every wire that the ECO holds becomes special wiring, which the router takes as fixed, so that it routes only the changed nets and moves nothing else.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def [file join $build eco_connected.def]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc hold_wire {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $eco_rerouted || $name in $eco_branched} continue
    if {[$net getWire] eq "NULL"} continue
    hold_wire $net
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held as special wiring"

# ROUTING
# The changed nets keep to Metal1 to Metal3. Metal5 stays the top layer of the call, because a branch net keeps its own wire above Metal3 and the router takes a net with wire above the top layer anew.
set changed [concat $eco_rerouted $eco_branched]
set_routing_layers -signal $min_route_layer-$max_route_layer
set_net_routing -layers Metal1-Metal3 [get_nets $changed]
global_route -verbose
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -no_timing -skip_antennas \
    -output_drc [file join $build reports eco_route_drc.rpt] -verbose 1

# RESULT
# Only the changed nets' wires are written. The held wires go first, since some of their patches cannot be written as special wiring.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def [file join $build eco_scratch.def]
