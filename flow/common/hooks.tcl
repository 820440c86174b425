# Tool hooks

proc run_hook {stage} {
    if {![info exists ::env(HOOKS_DIR)]} {
        return
    }
    set hook [file join $::env(HOOKS_DIR) $stage.tcl]
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}
