# the kit's Liberty puts timing groups on output ports, which the platform silences as well
suppress_message STA 1212

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/rqpg"}]
set threshold_flavors [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT SLVT"}]
set macro_masters {fakeram7_64x256 fakeregfile_128x64}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $stage_dir

proc read_libraries {} {
    global platform_dir threshold_flavors macro_masters
    set lib_dir $platform_dir/lib/NLDM
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach flavor $threshold_flavors {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavor $process]
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

proc read_physical_libraries {} {
    global platform_dir threshold_flavors macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $threshold_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# parasitics and cell choice for every stage
proc set_stage_defaults {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # the platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021)
    set_layer_rc -layer M8 -resistance 1.0e-2
    set_layer_rc -layer M9 -resistance 1.0e-2
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc read_stage {name} {
    global stage_dir
    read_libraries
    read_db $stage_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    set_stage_defaults
}

# The macros have only a typical view, so the flow asks their clock pins for 20 ps more hold than sign-off does.
proc set_macro_hold_margin {} {
    set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_clock]} {
            lappend clocks $pin
        }
    }
    if {[llength $clocks] == 0} {
        error "no macro clock pin found for the hold margin"
    }
    set_clock_uncertainty -hold 28 $clocks
}
