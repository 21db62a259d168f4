# usage: openroad -exit -no_init scripts/node_paths.tcl
# with WINDOW_ODB, WINDOW_LIBS and WINDOW_SPEF of one corner; reports the
# worst core_clk setup path, the worst into the update hazard's read word
# and the worst into a node SRAM's address
if {![info exists ::env(WINDOW_SPEF)] || ![file isfile $::env(WINDOW_SPEF)]} {
    puts "FAIL: no sign-off extraction"
    exit 1
}
source [file join [file dirname [info script]] raster_corner.tcl]

set targets [dict create \
    "read word" [get_pins -quiet {u_core.u_update_hazard.read_word*/D}] \
    "node SRAM address" [get_pins -quiet {u_core.u_node_memory.*.u_macro/A_ADDR*}]]
dict for {name pins} $targets {
    if {[llength $pins] == 0} {
        puts "FAIL: no pins for $name"
        exit 1
    }
}

set core_registers [concat [all_registers -clock core_clk -data_pins] \
    [dict get $targets "node SRAM address"]]
puts "== worst core_clk setup path"
report_checks -path_delay max -to $core_registers -format full_clock_expanded -digits 3
dict for {name pins} $targets {
    puts "== worst setup path into the $name"
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3
}

puts "== core_clk insertion delay"
report_clock_latency -clock core_clk -digits 3
