source flow/load.tcl

# Routing of an ECO round (flow/eco_keep.tcl) with every other wire held. The detailed router rips up and
# reroutes neighbours and clock trunks near its work whatever their wire type, and the rounds that let it gave the
# merge_clk root net 36% more wire than its hold repair had counted on. Here each net that the round does not route
# again gives its wires to one special net as fixed shapes, and loses its instance pins and guides for the time of
# the route, so that the router sees those wires as obstacles and routes nothing else. Afterwards every held net
# gets its own wire and pins back unchanged.
set round $::env(ECO_KEEP_ROUND)
set output eco_keep_$round
set report_dir $stage_dir/reports

read_db $stage_dir/${output}_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched [dict create]
foreach name [split [string trim [exec cat $report_dir/${output}_touched_nets.txt]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_keep: touched net $name is not in the block"
    }
    dict set touched $name $net
}

# The round's incremental global route left guides for the nets that it changed, and the nets of the router's
# last violations keep theirs.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# patch rectangles of a wire, which its path shapes leave out
# The wire codec gives a patch as a RECT opcode with three operands, offsets from the last point of its path. The
# Tcl binding of the decoder cannot return them, so the opcodes are read directly.
proc wire_patches {wire} {
    global tech
    set patches {}
    set layer NULL
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        switch [expr {[$wire getOpcode $i] & 0x1f}] {
            0 {set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $i]]}
            1 - 2 - 13 {set layer NULL}
            4 {set x [$wire getData $i]}
            5 {set y [$wire getData $i]}
            14 {
                if {$layer eq "NULL"} {
                    error "eco_keep: patch at opcode $i of [[$wire getNet] getName] follows no path"
                }
                lappend patches [list $layer [expr {$x + [$wire getData $i]}] \
                    [expr {$y + [$wire getData [expr {$i + 1}]]}] [expr {$x + [$wire getData [expr {$i + 2}]]}] \
                    [expr {$y + [$wire getData [expr {$i + 3}]]}]]
                incr i 3
            }
        }
    }
    return $patches
}

# held wires
set holder [odb::dbNet_create $block eco_keep_held_wires]
$holder setSpecial
set held_wire [odb::dbSWire_create $holder ROUTED]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $held_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $held_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr shapes
        }
    }
    foreach patch [wire_patches $wire] {
        odb::dbSBox_create $held_wire {*}$patch NONE
        incr shapes
    }
    # A port stays on its net, because the router reads every port's net.
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    $wire detach
    lappend held [list $net $wire $iterms]
}
puts "eco_keep: [llength $held] nets held as $shapes shapes, [dict size $touched] nets to route"

detailed_route -output_drc $report_dir/${output}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

# held nets back
odb::dbNet_destroy $holder
foreach entry $held {
    lassign $entry net wire iterms
    foreach iterm $iterms {
        $iterm connect $net
    }
    $wire attach $net
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        puts "eco_keep: [$net getName] has no wire"
    }
}
if {$unrouted > 0} {
    error "eco_keep: $unrouted nets have no wire after the route"
}
check_antennas -report_file $report_dir/${output}_antennas.rpt

# fill
set fillers {}
foreach flavor $threshold_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_[string map {VT ""} $flavor] FILLER_ASAP7_75t_[string map {VT ""} $flavor]
}
filler_placement $fillers
check_placement
global_connect

write_db $stage_dir/$output.odb
write_def $stage_dir/$output.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/$output.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$output.spef
