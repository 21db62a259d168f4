# wire capacitance of every net of a routed database, from its extraction:
# one line per net, the database's name and the capacitance in fF. With
# NET_CAPS_RULES set, the database is extracted first, with the kit's model
# as in the final stage, into NET_CAPS_SPEF.
source flow/load.tcl

read_db $::env(NET_CAPS_ODB)
if {[info exists ::env(NET_CAPS_RULES)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(NET_CAPS_RULES)
    write_spef $::env(NET_CAPS_SPEF)
}
read_spef $::env(NET_CAPS_SPEF)
set scene [sta::cmd_scene]
set handle [open $::env(NET_CAPS_OUT) w]
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
        continue
    }
    puts $handle "[$db_net getName] [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]]"
}
close $handle
puts "net caps: [llength [get_nets -hierarchical *]] nets written to $::env(NET_CAPS_OUT)"
