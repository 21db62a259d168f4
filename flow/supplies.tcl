# core and pad ring supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# SRAM array and periphery both run from the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# the sensor runs from its own pads only
add_global_connection -net sensor_vdda -inst_pattern {^u_pad_sensor_vdda$} -pin_pattern {^pad$} -power
add_global_connection -net sensor_vssa -inst_pattern {^u_pad_sensor_vssa$} -pin_pattern {^pad$} -ground
add_global_connection -net sensor_vdda -inst_pattern {^u_sensor$} -pin_pattern {^vdda$} -power
add_global_connection -net sensor_vssa -inst_pattern {^u_sensor$} -pin_pattern {^vssa$} -ground

# global_connect skips cells marked do-not-touch, so the delay line's cells
# are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
