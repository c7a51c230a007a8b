# release 1.0's top stages read the settings of pud_top by name; the first such read takes the settings
# of the level being built instead, which read pud_top's in turn
rename source tcl_source
proc source {args} {
    set file [lindex $args end]
    if {$file eq "flow/pud_top.cfg.tcl" && ![info exists ::level_settings]} {
        set ::level_settings flow/$::env(LEVEL).cfg.tcl
        set file $::level_settings
    }
    uplevel 1 [list tcl_source {*}[lrange $args 0 end-1] $file]
}

source $::env(STAGE_SCRIPT)
