set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "build/rqpg/placed.odb"}]
set limit_pct [expr {[info exists ::env(UTILIZATION_LIMIT_PCT)] ? $::env(UTILIZATION_LIMIT_PCT) : ""}]

proc fail {message} {
    puts "check_utilization: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]

# areas by kind
set cell_area 0.0
set macro_area 0.0
set fill 0
set taps 0
set scan_flops 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch [$master getType] {
        CORE_SPACER {
            incr fill
            continue
        }
        CORE_WELLTAP {
            incr taps
        }
    }
    if {[regexp {^SDF} [$master getName]]} {
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# basis: placed, after scan replacement with taps, before the clock tree
# A register clock pin driven by a buffer or an inverter shows that the tree is built, whatever its cells are called.
set tree_driven 0
set seen [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            incr tree_driven
            break
        }
    }
}
if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}
if {$scan_flops == 0} {
    fail "no scan flop, so the database is from before scan replacement"
}
if {$taps == 0} {
    fail "no tap cell"
}
if {$tree_driven > 0} {
    fail "$tree_driven clock nets of registers or gates are driven by buffers, so the clock tree is already built"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2 (%d scan flops, %d taps), macros %.1f um2, core %.1f um2, %d fill cells not counted" \
    $cell_area $scan_flops $taps $macro_area $core_area $fill]
# the base revision's figure set the outline and is reported; the final revision has a ceiling in that outline
if {$limit_pct eq ""} {
    puts [format "check_utilization: PASS, utilization %.2f%% reported, no ceiling for this revision" $utilization]
    exit 0
}
if {$utilization > $limit_pct} {
    fail [format "utilization %.2f%% over the limit of %s%%" $utilization $limit_pct]
}
puts [format "check_utilization: PASS, utilization %.2f%% at or under %s%%" $utilization $limit_pct]
