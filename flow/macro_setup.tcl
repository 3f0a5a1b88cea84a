# The hold margin is an uncertainty of the macro clock pins' own, which OpenSTA also takes in place of the clock's
# setup uncertainty, so those pins lose the 33 ps. The final revision gives it back from the tree on. The base
# revision's signed-off layout was built without it, and its ECO rounds give it back there.
proc set_macro_setup_uncertainty {} {
    if {![info exists ::env(MACRO_SETUP_UNCERTAINTY)] || $::env(MACRO_SETUP_UNCERTAINTY) ne "1"} {
        return
    }
    set sdc_file [open constraints/rqpg_common.sdc]
    set common_sdc [read $sdc_file]
    close $sdc_file
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $common_sdc - setup_uncertainty]} {
        error "constraints/rqpg_common.sdc sets no setup uncertainty"
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no macro clock pin found for the setup uncertainty"
    }
    set_clock_uncertainty -setup $setup_uncertainty $pins
    puts "macro clock pins: setup uncertainty $setup_uncertainty ps on [llength $pins] pins"
}
