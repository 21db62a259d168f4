yosys -import

set top $::env(TOP)
set out $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set stdcell_lib $::env(STDCELL_LIB_SLOW)

# cell views, the sensor comes as a port-only module in the file list
foreach lib [concat $stdcell_lib $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty -lib -overwrite $lib
}

# design
set slang_args [list --top $top --threads 1 --empty-blackboxes]
foreach dir $::env(RTL_INC) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# coarse and fine generic synthesis
synth -flatten -top $top -run :fine
synth -top $top -run fine:
chformal -remove
delete t:\$print
opt -purge

# register names survive mapping so that equivalence pairs them at once
splitnets
yosys rename -wire t:*DFF*

# cells that synthesis must never pick
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# delay-oriented mapping, then sizing against the core clock
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -liberty $stdcell_lib {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS) \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# cell count and area report
set lib_args [list -liberty $stdcell_lib]
foreach lib [concat $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW) $::env(SENSOR_LIB_SLOW)] {
    lappend lib_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$lib_args

proc selection_count {pattern} {
    return [llength [tee -q -s result.string select -list {*}$pattern]]
}

proc selection_area {lib pattern} {
    set text [tee -q -s result.string stat -liberty $lib {*}$pattern]
    if {![regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $text -> area]} {
        error "no area line in the statistics for $pattern"
    }
    return $area
}

set logic_cells [list $top/t:sg13g2_* $top/t:sg13g2_IOPad* %d]
set plain_cells [concat $logic_cells [list $top/t:sg13g2_buf_* %d $top/t:sg13g2_tie* %d]]

set handle [open $reports/synth_area.txt w]
puts $handle "cells_all [selection_count [list $top/t:*]]"
puts $handle "stdcells [selection_count $logic_cells]"
puts $handle "stdcells_without_buffers_ties [selection_count $plain_cells]"
puts $handle "flip_flops [selection_count [list $top/t:sg13g2_dfr* $top/t:sg13g2_sdf* %u $top/t:sg13g2_dll* %u]]"
puts $handle "buffers [selection_count [list $top/t:sg13g2_buf_*]]"
puts $handle "macros [selection_count [list $top/t:RM_IHPSG13_*]]"
puts $handle "pads [selection_count [list $top/t:sg13g2_IOPad*]]"
puts $handle "stdcell_area_um2 [selection_area $stdcell_lib $logic_cells]"
puts $handle "stdcell_area_without_buffers_um2 [selection_area $stdcell_lib $plain_cells]"
close $handle
