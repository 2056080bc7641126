proc report_pins {stage pins} {
    foreach pin $pins {
        set setup [find_timing_paths -through [get_pins $pin] -scenes SS -path_delay max]
        set hold [find_timing_paths -through [get_pins $pin] -scenes FF -path_delay min]
        if {![llength $setup] || ![llength $hold]} {
            error "eco: no timed path through $pin"
        }
        puts [format "eco: %s %s setup %.1f ps at SS, hold %.1f ps at FF" $stage $pin \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
}
