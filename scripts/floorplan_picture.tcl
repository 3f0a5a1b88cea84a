# Small floorplan picture for the README: macros in grey, cell density in shades of grey, registers coloured by
# the unit that their names keep after flat synthesis, and the pins in white. The GUI's own picture drops the
# cells at this scale, so the image is drawn here and written as a PNG with Tcl's zlib.

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale 2.0
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]

# register colours by unit, the rest of the east column in one colour
set unit_colour {
    u_payload_buffer   {230 160 40}
    u_packet_assembler {240 220 60}
    u_icrc             {220 80 60}
    u_packet_out       {250 130 170}
    u_header_builder   {80 190 90}
    u_csr              {70 140 240}
    u_path_select      {180 100 230}
}
set other_colour {60 210 210}

proc pixel {x y} {
    global dbu scale width height
    set column [expr {min($width - 1, max(0, int($x * $scale / $dbu)))}]
    set row [expr {min($height - 1, max(0, $height - 1 - int($y * $scale / $dbu)))}]
    return [expr {$row * $width + $column}]
}

# cells and macros
array set density {}
array set register {}
array set votes {}
array set macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {int($dbu / $scale)}]} {
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {int($dbu / $scale)}]} {
                set macro([pixel $x $y]) 1
            }
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set centre [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set density($centre) [expr {[info exists density($centre)] ? $density($centre) + $area : $area}]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set unit [lindex [split [$inst getName] .] 0]
        if {![dict exists $unit_colour $unit]} {
            set unit other
        }
        # each register votes for its unit over the 5 x 5 pixels around it, so that a unit shows as a region
        for {set dy -2} {$dy <= 2} {incr dy} {
            for {set dx -2} {$dx <= 2} {incr dx} {
                set key [expr {$centre + $dy * $width + $dx}],$unit
                set votes($key) [expr {[info exists votes($key)] ? $votes($key) + 1 : 1}]
            }
        }
    }
}
dict set unit_colour other $other_colour
foreach key [array names votes] {
    lassign [split $key ,] index unit
    if {![info exists register($index)] || $votes($key) > $votes($index,$register($index))} {
        set register($index) $unit
    }
}

# pins, three pixels wide
array set pin {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set centre [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            foreach offset [list 0 1 -1 $width [expr {-$width}]] {
                set pin([expr {$centre + $offset}]) 1
            }
        }
    }
}

# image rows, each with PNG filter type 0
set pixel_area [expr {1.0 / $scale / $scale}]
set data ""
for {set row 0} {$row < $height} {incr row} {
    append data [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
        set index [expr {$row * $width + $column}]
        if {[info exists pin($index)]} {
            set rgb {255 255 255}
        } elseif {[info exists macro($index)]} {
            set rgb {110 110 120}
        } else {
            set area 0.0
            foreach offset [list 0 1 -1 $width [expr {-$width}]] {
                if {[info exists density([expr {$index + $offset}])]} {
                    set area [expr {$area + $density([expr {$index + $offset}])}]
                }
            }
            set fill [expr {min(1.0, $area / 5.0 / $pixel_area)}]
            if {[info exists register($index)] && $fill > 0.05} {
                set rgb [lmap channel [dict get $unit_colour $register($index)] {expr {int(40 + $fill * ($channel - 40))}}]
            } else {
                set level [expr {int(20 + 120 * $fill)}]
                set rgb [list $level $level $level]
            }
        }
        append data [binary format cu3 $rgb]
    }
}

proc chunk {type body} {
    return [binary format I [string length $body]]$type$body[binary format I [zlib crc32 $type$body]]
}

set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $data 9]]
append png [chunk IEND ""]
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file $png
close $file
puts "floorplan picture $width x $height pixels, $::env(PICTURE_PNG)"
