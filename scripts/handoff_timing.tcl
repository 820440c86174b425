# Top timing from the hand-off views

package require json

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE)
set top $::env(HANDOFF_TOP)

# Read the views
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "timing: $top $mode $corner from $::env(HANDOFF_NETLIST), $::env(HANDOFF_SPEF), $::env(HANDOFF_SDC)"

# Take the sign-off run's figures for this mode and corner
set handle [open $::env(HANDOFF_REPORT)]
set report [json::json2dict [read $handle]]
close $handle
set figures [dict get $report figures]
set items {}
foreach item [dict get $report checks slack items] {
    dict set items [dict get $item name] [dict get $item text]
}

set failed 0
foreach {check side} {setup max hold min} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
        puts "FAIL $check $mode $corner: the sign-off run states no $key"
        incr failed
        continue
    }
    set signed [expr {1000.0 * [dict get $figures $key]}]

    # Find the worst path that ends inside the design
    # The sign-off run counts paths to output ports apart (output_setup,
    # output_hold), so its setup and hold figures are those of the other ends.
    set worst ""
    set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            set worst $path
            break
        }
    }
    if {$worst eq ""} {
        puts "FAIL $check $mode $corner: none of the [llength $paths] worst paths ends inside the design"
        incr failed
        continue
    }
    set slack [get_property $worst slack]
    set route "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    set difference [expr {$slack - $signed}]
    set line [format "%s %s %s: views %.1f ps, sign-off %.1f ps, difference %+.1f ps (views: %s; sign-off: %s)" \
        $check $mode $corner $slack $signed $difference $route \
        [expr {[dict exists $items $check/$mode/$corner] ? [dict get $items $check/$mode/$corner] : "no item"}]]
    if {abs($difference) <= $tolerance} {
        puts "PASS $line"
    } else {
        puts "FAIL $line"
        incr failed
    }
}
if {$failed} {
    exit 1
}
