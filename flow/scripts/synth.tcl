yosys -import
set corner SS
source flow/platform.cfg.tcl
source flow/$::env(LEVEL).cfg.tcl
set out $::env(OUT)

foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -lib $lib
}

# a hardened block comes in as a stub of its ports, read from its own file, and the rest of the rtl through slang
set rtl_files $::env(RTL_FILES)
foreach module $black_boxes {
    foreach file $rtl_files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp -line "^\\s*module\\s+$module\\M" $text]} {
            read_verilog -lib -sv $file
            set rtl_files [lsearch -all -inline -not -exact $rtl_files $file]
        }
    }
}
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# map register arrays to flops before synth, because memory -nomap widens small ones and renames
# their flops, and the rtl check then finds no partner for them (case tables are left to synth)
yosys proc
memory_collect
memory_map {t:$mem_v2} {r:WR_PORTS>0} %i

synth -top $design -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge

# name every register after the wire it drives, so that equivalence matches registers
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

set abc_libs {}
set dont_use_args {}
foreach lib [cell_libs SS] {
    lappend abc_libs -liberty $lib
}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# dfflibmap takes one library, so the flops come from the first flavour
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
abc {*}$abc_libs {*}$dont_use_args -constr $constraints -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

tee -o $out/synth_stat.txt stat {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell count and flavour mix
set cells 0
set flops 0
set flavours {L 0 R 0 SL 0}
set channel [open $out/synth_stat.txt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count master flavour]} continue
    incr cells $count
    dict incr flavours $flavour $count
    if {[string match DFF* $master]} { incr flops $count }
}
close $channel
set slvt_pct [expr {100.0 * [dict get $flavours SL] / $cells}]
set report [open $out/synth_report.txt w]
puts $report "design $design"
puts $report [format "cells %d (estimate %d, %+.0f%%)" $cells $cell_estimate [expr {100.0 * $cells / $cell_estimate - 100}]]
puts $report "flops $flops"
dict for {flavour count} $flavours {
    puts $report [format "flavour %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $out/synth_report.txt]
if {$slvt_pct > $max_slvt_pct} {
    error [format "SLVT is %.1f%% of cells, over %d%%" $slvt_pct $max_slvt_pct]
}
