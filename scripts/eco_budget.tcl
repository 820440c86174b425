# Wrap flag patch budget on the start database

set previous_stage 6_final
source $env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
foreach corner [sta::corners] {
    read_spef -corner [$corner name] [stage_file 6_final spef]
}
set block [ord::get_db_block]
file mkdir [file join $env(ECO_DIR) reports]
set report [open [file join $env(ECO_DIR) reports budget.txt] w]

proc line {text} {
    puts $text
    puts $::report $text
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc driver_pin {net_name} {
    return [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
}

# Find the spare groups and their centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict lappend groups $group $inst
    }
}
set group_centres [dict create]
dict for {group insts} $groups {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    dict set group_centres $group [list \
        [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
        [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
}
line "budget: [dict size $groups] spare groups, reach $spare_reach um"

# Count the spares within reach of the counters' bit 31 and of core_read_q[2]
set targets {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_axi_regs\.g_slice\[\d\]\.u_\w+\.count_q\[31\]} $name]
        || [string match {u_axi_regs.core_read_q\[2\]*} $name]} {
        lappend targets $inst
    }
}
line "\nSpare groups within reach"
line [format "%-58s %15s  %s" target "x, y (um)" "groups (distance, um)"]
set reached [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $targets] {
    set place [centre $inst]
    set near {}
    dict for {group place_of_group} $group_centres {
        set gap [distance $place $place_of_group]
        if {$gap <= $spare_reach} {
            lappend near [list $group $gap]
            dict set reached $group 1
        }
    }
    set near [lsort -real -index 1 $near]
    line [format "%-58s %6.1f, %6.1f  %s" [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""] {*}$place \
        [join [lmap pair $near {format "g%d (%.1f)" {*}$pair}] ", "]]
}
set kinds [dict create]
foreach group [lsort -integer [dict keys $reached]] {
    foreach inst [dict get $groups $group] {
        regexp {^spare_\d+_([a-z]+\d*)} [$inst getName] -> kind
        dict incr kinds "$kind [[$inst getMaster] getName]"
    }
}
line "\nSpare cells in groups [join [lmap group [lsort -integer [dict keys $reached]] {format g%s $group}] {, }]"
dict for {kind count} $kinds {
    line [format "  %-34s %2d" $kind $count]
}

# Trace each spare flop's clock pin back to a clock port
line "\nSpare flop clock paths (SS, late)"
set counter_clock [clock_arrival [get_pins {u_axi_regs.core_read_q[2]$_DFFE_PP_/CLK}]]
line [format "core_read_q\[2\] clock arrival %.1f ps" $counter_clock]
line [format "%-14s %6s %8s %8s %6s %6s  %s" flop reach arrival "vs read" clock gated "path from the leaf to the port"]
foreach group [lsort -integer [dict keys $groups]] {
    set flop [$block findInst spare_${group}_flop]
    set net [[$flop findITerm CLK] getNet]
    set cells {}
    set gated no
    set clock_port ""
    for {set depth 0} {$depth < 64 && $clock_port eq ""} {incr depth} {
        foreach term [$net getBTerms] {
            set clock_port [$term getName]
        }
        if {$clock_port ne ""} {
            break
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            break
        }
        set master [[$source getMaster] getName]
        lappend cells "[$source getName] ($master)"
        if {[string match ICG* $master]} {
            set gated yes
        }
        set next ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    set pin [get_pins spare_${group}_flop/CLK]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set arrival [clock_arrival $pin]
    set inside [expr {[dict exists $reached $group] ? "yes" : "no"}]
    line [format "%-14s %6s %8.1f %+8.1f %6s %6s  %s" spare_${group}_flop $inside $arrival \
        [expr {$arrival - $counter_clock}] [join $clocks ,] $gated [join $cells " <- "]]
    if {$clock_port ne "clk"} {
        line "  stops at [lindex $cells end], which is no buffer or inverter"
    }
}

# Arrivals of the identified nets
line "\nArrivals of the identified nets (SS, func, late, worst edge)"
line [format "%-38s %-44s %-9s %-10s %8s" unit function polarity net arrival]
set nets_file [open $env(ECO_NETS)]
while {[gets $nets_file row] >= 0} {
    if {[string match #* $row] || [string match unit\t* $row]} {
        continue
    }
    lassign [split $row \t] unit function polarity net
    if {$unit eq "absent" || [string match {bit 7} $function]} {
        continue
    }
    set pin [driver_pin $net]
    line [format "%-38s %-44s %-9s %-10s %8.1f" $unit $function $polarity $net [late_arrival $pin]]
}
close $nets_file

# Setup of each counter's bit 31, the proxy for the flag's own D pin
line "\nSetup at bit 31 of each counter (SS, func)"
line [format "%-42s %8s %8s %8s %8s" counter clock arrival required slack]
foreach pin [get_pins -of_objects [get_cells {u_axi_regs.g_slice*.u_*.count_q[31]*}] -filter "direction == input"] {
    if {![string match */D [get_full_name $pin]]} {
        continue
    }
    set path [find_timing_paths -to $pin -path_delay max]
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    set clock [clock_arrival [get_pins [regsub {/D$} [get_full_name $pin] /CLK]]]
    line [format "%-42s %8.1f %8.1f %8.1f %8.1f" [regsub {\.count_q.*} [get_full_name $pin] ""] \
        $clock $arrival [expr {$arrival + $slack}] $slack]
}
set path [find_timing_paths -to [get_pins {u_axi_regs.core_read_q[2]$_DFFE_PP_/D}] -path_delay max]
line [format "%-42s %8.1f %8.1f %8.1f %8.1f" "u_axi_regs.core_read_q\[2\]" $counter_clock \
    [get_property $path arrival] [expr {[get_property $path arrival] + [get_property $path slack]}] \
    [get_property $path slack]]

# Stage delays of the spare kinds, measured on the same cells in the design
# A spare cell has no load yet, so each kind is taken at the median delay of
# the placed cells of its master, from the latest input to the output.
line "\nStage delay of each spare kind (SS, late, median over the design's own cells of that master)"
set stage_delay [dict create]
foreach master {INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
                OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
    set delays {}
    foreach cell [get_cells -quiet -filter "ref_name == $master"] {
        if {[string match spare_* [get_full_name $cell]]} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set latest 0.0
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set latest [expr {max($latest, [late_arrival $input])}]
        }
        set delay [expr {[late_arrival $output] - $latest}]
        if {$delay > 0.0 && $delay < 500.0} {
            lappend delays $delay
        }
    }
    if {[llength $delays] == 0} {
        line [format "  %-22s no placed cells of this master" $master]
        continue
    }
    set delays [lsort -real $delays]
    set median [lindex $delays [expr {[llength $delays] / 2}]]
    dict set stage_delay $master $median
    line [format "  %-22s %6.1f ps over %d cells" $master $median [llength $delays]]
}

# Shortest wrap tree after the incremented bit 31
# Each wrap needs bit 31, bits 30 to 8 set and the low byte's carry, and no
# net holds two of them together. The shortest tree behind the incremented
# bit 31 is an OAI22 that pairs two counters, then NOR2, NAND2 and NOR2 down
# to the inverted OR of sixteen, and the OAI22 of the flag's gate.
set chain {OAI22x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R}
set chain_delay 0.0
foreach master $chain {
    if {[dict exists $stage_delay $master]} {
        set chain_delay [expr {$chain_delay + [dict get $stage_delay $master]}]
    }
}
line "\nShortest tree from the incremented bit 31 to the flag's D pin, wires left out"
line [format "  stages %s, %.1f ps" [join [lmap master $chain {regsub {_ASAP7.*} $master ""}] " "] $chain_delay]
line "  required: the counter's own bit 31 D pin on its path through the incremented bit 31"
line [format "%-42s %10s %10s %10s %8s" counter "inc. bit 31" "flag D" required margin]
set nets_file [open $env(ECO_NETS)]
set worst 1e9
while {[gets $nets_file row] >= 0} {
    lassign [split $row \t] unit function polarity net
    if {$function ne "bit 31 of the incremented upper part"} {
        continue
    }
    set source [driver_pin $net]
    set arrival [late_arrival $source]
    set path [find_timing_paths -through $source -to [get_pins "$unit.count_q\\\[31\\\]*/D"] -path_delay max]
    set required [expr {[get_property $path arrival] + [get_property $path slack]}]
    set margin [expr {$required - $arrival - $chain_delay}]
    set worst [expr {min($worst, $margin)}]
    line [format "%-42s %10.1f %10.1f %10.1f %+8.1f" $unit $arrival [expr {$arrival + $chain_delay}] $required $margin]
}
close $nets_file
line [format "budget: worst wrap path margin %+.1f ps against the +10 ps target, before any wire" $worst]
set attempt_one_worst $worst

# Liberty tables of the patch's cells
# Tables are in ps and fF, read from the same files as the timing.
proc liberty_file {master corner} {
    set libraries [expr {$corner eq "ss" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
    switch -regexp -- $master {
        {^(INV|BUF)} {set family INVBUF}
        {^AO} {set family AO}
        {^OA} {set family OA}
        {^(SDF|DFF)} {set family SEQ}
        default {set family SIMPLE}
    }
    set threshold [dict get {R RVT L LVT SL SLVT} [regsub {^.*_75t_} $master ""]]
    return [lindex [lsearch -all -inline -glob $libraries "*_${family}_${threshold}_*"] end]
}

proc block_end {text open} {
    set depth 0
    foreach brace [regexp -all -indices -inline -start $open {[{}]} $text] {
        set position [lindex $brace 0]
        if {[string index $text $position] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return $position
        }
    }
    error "unbalanced block at $open"
}

proc liberty_table {block name} {
    if {![regexp "\\s$name \\(\\w+\\) \\{(\[^\}\]*)\\}" $block -> body]} {
        return {}
    }
    set number {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?}
    regexp {index_1 \("([^"]*)"\)} $body -> slews
    regexp {index_2 \("([^"]*)"\)} $body -> loads
    regexp {values \((.*)\)} $body -> values
    return [list [regexp -all -inline -- $number $slews] [regexp -all -inline -- $number $loads] \
        [regexp -all -inline -- $number $values]]
}

proc liberty_cell {master corner} {
    global liberty_cells liberty_texts
    if {[info exists liberty_cells($master,$corner)]} {
        return $liberty_cells($master,$corner)
    }
    set file [liberty_file $master $corner]
    if {![info exists liberty_texts($file)]} {
        set channel [open $file rb]
        set data [read $channel]
        close $channel
        if {[string match *.gz $file]} {
            set data [zlib gunzip $data]
        }
        set liberty_texts($file) $data
    }
    set text $liberty_texts($file)
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
        error "$master is not in $file"
    }
    set open [string first "\{" $text $start]
    set body [string range $text $open [block_end $text $open]]
    set caps {}
    set arcs {}
    foreach {match name} [regexp -all -indices -inline {\spin \((\w+)\)\s*\{} $body] {
        set pin_open [lindex $match 1]
        set pin_body [string range $body $pin_open [block_end $body $pin_open]]
        set pin_name [string range $body {*}$name]
        if {[regexp {\n\s*capacitance : ([-0-9.eE]+);} $pin_body -> cap]} {
            dict set caps $pin_name $cap
        }
        foreach timing [regexp -all -indices -inline {\stiming \(\)\s*\{} $pin_body] {
            set timing_open [lindex $timing 1]
            set timing_body [string range $pin_body $timing_open [block_end $pin_body $timing_open]]
            set type combinational
            regexp {timing_type : (\w+);} $timing_body -> type
            regexp {related_pin : "(\w+)";} $timing_body -> related
            set arc [dict create output $pin_name related $related type $type]
            foreach table {cell_rise cell_fall rise_transition fall_transition} {
                set values [liberty_table $timing_body $table]
                if {$values ne ""} {
                    dict set arc $table $values
                }
            }
            lappend arcs $arc
        }
    }
    set liberty_cells($master,$corner) [dict create caps $caps arcs $arcs]
    return $liberty_cells($master,$corner)
}

proc axis_step {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last} {incr index} {
        if {$value < [lindex $axis [expr {$index + 1}]]} {
            break
        }
    }
    return $index
}

# Interpolate a table, and extrapolate past its edges as the timer does
proc table_value {table slew load} {
    lassign $table slews loads values
    set row [axis_step $slews $slew]
    set column [axis_step $loads $load]
    set width [llength $loads]
    set slew_0 [lindex $slews $row]
    set slew_1 [lindex $slews [expr {$row + 1}]]
    set load_0 [lindex $loads $column]
    set load_1 [lindex $loads [expr {$column + 1}]]
    set v00 [lindex $values [expr {$row * $width + $column}]]
    set v01 [lindex $values [expr {$row * $width + $column + 1}]]
    set v10 [lindex $values [expr {($row + 1) * $width + $column}]]
    set v11 [lindex $values [expr {($row + 1) * $width + $column + 1}]]
    set along_slew [expr {($slew - $slew_0) / ($slew_1 - $slew_0)}]
    set along_load [expr {($load - $load_0) / ($load_1 - $load_0)}]
    return [expr {(1 - $along_slew) * ((1 - $along_load) * $v00 + $along_load * $v01)
                  + $along_slew * ((1 - $along_load) * $v10 + $along_load * $v11)}]
}

# Delay and transition of a cell's output, worst (max) or best (min) over its arcs and edges
proc cell_stage {master corner slew load {pick max}} {
    set delays {}
    set transitions {}
    foreach arc [dict get [liberty_cell $master $corner] arcs] {
        if {[dict get $arc type] ni {combinational rising_edge}} {
            continue
        }
        foreach {delay transition} {cell_rise rise_transition cell_fall fall_transition} {
            if {[dict exists $arc $delay]} {
                lappend delays [table_value [dict get $arc $delay] $slew $load]
                lappend transitions [table_value [dict get $arc $transition] $slew $load]
            }
        }
    }
    return [list [tcl::mathfunc::$pick {*}$delays] [tcl::mathfunc::$pick {*}$transitions]]
}

proc input_cap {master} {
    set caps [dict values [dict remove [dict get [liberty_cell $master ss] caps] Y QN]]
    return [tcl::mathfunc::max {*}$caps]
}

# Clock arrival of a pin at the slow corner, early (min) or late (max)
# The pin properties take the extreme over both corners, so the slow
# corner's own tags are read from the vertex.
proc slow_clock_arrival {pin min_max} {
    set times {}
    set iterator [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[string match "* ss *" [$path tag]]} {
            lappend times [expr {[$path arrival] * 1e12}]
        }
    }
    $iterator finish
    return [tcl::mathfunc::$min_max {*}$times]
}

proc early_arrival {pin} {
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc net_driver {net_name} {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net $net_name has no driver"
}

# Clock cells from a register's clock pin up to the clock port
proc clock_drivers {inst} {
    set net [[$inst findITerm CLK] getNet]
    set drivers {}
    while {[llength [$net getBTerms]] == 0} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || [llength $drivers] > 64} {
            break
        }
        lappend drivers $source
        set input "NULL"
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[lindex [[get_pins "[$source getName]/[[$iterm getMTerm] getName]"] vertices] 0] is_clock]} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $drivers
}

# Pessimism shared by two registers' clock paths at the slow corner
proc common_pessimism {launch capture} {
    set capture_drivers [clock_drivers $capture]
    foreach driver [clock_drivers $launch] {
        if {$driver in $capture_drivers} {
            set pin [get_pins "[$driver getName]/Y"]
            return [expr {[slow_clock_arrival $pin max] - [slow_clock_arrival $pin min]}]
        }
    }
    return 0.0
}

line "\n== Gated wrap terms: w = bit 31 and not the D of bit 31 =="

# Collect each counter's bit 31 nets, its own setup check and its driver
set counters {}
set nets_file [open $env(ECO_NETS)]
while {[gets $nets_file row] >= 0} {
    lassign [split $row \t] unit function polarity net
    if {$function eq "D of bit 31"} {
        dict set counters $unit gated $net
    } elseif {$function eq "bit 31" && $polarity eq "inverted"} {
        dict set counters $unit inverted $net
    }
}
close $nets_file
set crpr_error 0.0
foreach unit [dict keys $counters] {
    set flop [net_driver [dict get $counters $unit inverted]]
    set driver [net_driver [dict get $counters $unit gated]]
    set end [lindex [find_timing_paths -to [get_pins "[$flop getName]/D"] -path_delay max -corner ss] 0]
    set start [sta::sta_to_db_inst [[$end startpoint] instance]]
    set crpr [common_pessimism $start $flop]
    set crpr_error [expr {max($crpr_error, abs($crpr - abs([$end crpr] * 1e12)))}]
    set driver_pin [get_pins "[$driver getName]/Y"]
    set driver_input_slew 0.0
    foreach input [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"] {
        set driver_input_slew [expr {max($driver_input_slew, [get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
    }
    dict set counters $unit [dict merge [dict get $counters $unit] [dict create \
        flop $flop driver $driver start $start \
        arrival [expr {[$end data_arrival_time] * 1e12}] \
        required [expr {[$end data_required_time] * 1e12}] \
        crpr $crpr \
        capture [slow_clock_arrival [get_pins "[$flop getName]/CLK"] min] \
        slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}] \
        driver_input_slew $driver_input_slew \
        driver_load [expr {[sta::Net_capacitance [get_nets [dict get $counters $unit gated]] [sta::find_scene ss] max] * 1e15}] \
        early [early_arrival [get_pins "[$flop getName]/QN"]] \
        gated_early [early_arrival $driver_pin]]]
}
line [format "counters: %d, pessimism removal from the clock paths within %.1f ps of the timer's" \
    [dict size $counters] $crpr_error]

# Spare cells by kind, and the groups within 30 um and 50 um of the counters
set spare_kinds [dict create]
foreach group [dict keys $groups] {
    foreach inst [dict get $groups $group] {
        regexp {^spare_\d+_([a-z]+\d*)} [$inst getName] -> kind
        dict set spare_kinds [$inst getName] $kind
    }
}
set wide_reach 50.0
set wide_groups {}
foreach inst $targets {
    dict for {group place_of_group} $group_centres {
        if {[distance [centre $inst] $place_of_group] <= $wide_reach && $group ni $wide_groups} {
            lappend wide_groups $group
        }
    }
}
set near_groups [lsort -integer [dict keys $reached]]
set wide_groups [lsort -integer $wide_groups]
line [format "groups within %.0f um: %s; within %.0f um: %s" $spare_reach \
    [join [lmap group $near_groups {format g%s $group}] ", "] $wide_reach \
    [join [lmap group $wide_groups {format g%s $group}] ", "]]

# Kinds that can fill each role, exact kind first
# An AOI22 or OAI22 with two inputs tied makes a NOR2 or NAND2, and a NAND2 or
# NOR2 with its inputs joined makes an inverter.
set role_kinds {
    pair {oai22}
    final {oai22 aoi22}
    nor2 {nor2 aoi22 oai22}
    nand2 {nand2 aoi22 oai22}
    inv {inv nand2 nor2}
    buf {buf}
}

# Draw the nearest free spare for each gate, in the order given
proc draw_spares {gates order groups_allowed {taken {}}} {
    global groups spare_kinds role_kinds
    set used [lmap inst [dict values $taken] {$inst getName}]
    set drawn {}
    foreach name $order {
        set gate [dict get $gates $name]
        set best ""
        set best_gap 1e9
        foreach group [dict keys $groups] {
            if {$groups_allowed ne "all" && $group ni $groups_allowed} {
                continue
            }
            foreach inst [dict get $groups $group] {
                set kind [dict get $spare_kinds [$inst getName]]
                if {$kind ni [dict get $role_kinds [dict get $gate role]] || [$inst getName] in $used} {
                    continue
                }
                set gap [distance [centre $inst] [dict get $gate target]]
                if {$gap < $best_gap} {
                    set best $inst
                    set best_gap $gap
                }
            }
        }
        if {$best eq ""} {
            return [list {} "no spare for $name ([dict get $gate role])"]
        }
        lappend used [$best getName]
        dict set drawn $name $best
    }
    return [list $drawn ""]
}

# Places of the nets that the patch reads
set sources [dict create \
    gn [net_driver _14570_] \
    status_n [net_driver _14833_] \
    read [net_driver _14860_] \
    read_mux [net_driver _14861_]]
dict for {unit counter} $counters {
    dict set sources gated:$unit [dict get $counter driver]
    dict set sources inverted:$unit [dict get $counter flop]
}

# Gated wrap design, latest pair nearest the flag's D
# Pairs are OAI22(qn31_a, D31_a, qn31_b, D31_b) = w_a | w_b, the latest pair
# enters the NOR2 that makes the inverted OR of all sixteen, and the flag's
# gate is OAI22(G_n, QN, G_n, W_n) = G & (F | W). The read path ORs flag and
# STATUS decode into the core read bit ahead of its enable multiplexer.
proc gated_design {order} {
    set gates [dict create]
    for {set pair 0} {$pair < 8} {incr pair} {
        set first [lindex $order [expr {2 * $pair}]]
        set second [lindex $order [expr {2 * $pair + 1}]]
        dict set gates pair_$pair [dict create role pair \
            inputs [list inverted:$first gated:$first inverted:$second gated:$second]]
    }
    foreach {name role inputs} {
        final   final {gn flag gn nor_w}
        nor_c   nor2  {pair_4 pair_5}
        nor_e   nor2  {pair_6 pair_7}
        nand_z  nand2 {nor_c nor_e}
        nor_a   nor2  {pair_1 pair_2}
        nor_b   nor2  {pair_3 nand_z}
        nand_y  nand2 {nor_a nor_b}
        nor_w   nor2  {pair_0 nand_y}
        read_and nor2 {flag status_n}
        read_or  nor2 {read read_and}
        read_out inv  {read_or}
    } {
        dict set gates $name [dict create role $role inputs $inputs]
    }
    return $gates
}
set design_order {pair_0 pair_1 pair_2 pair_3 pair_4 pair_5 pair_6 pair_7 final
    nor_c nor_e nand_z nor_a nor_b nand_y nor_w read_and read_or read_out}

# Aim each gate at its inputs, the flag's gate at the flop and the read path at the multiplexer
proc aim_gates {gates order drawn flop} {
    global sources
    foreach name $order {
        set places {}
        foreach input [dict get $gates $name inputs] {
            if {$input eq "flag"} {
                lappend places [centre $flop]
            } elseif {[dict exists $drawn $input]} {
                lappend places [centre [dict get $drawn $input]]
            } elseif {[dict exists $sources $input]} {
                lappend places [centre [dict get $sources $input]]
            }
        }
        if {[string match read_* $name]} {
            lappend places [centre [dict get $sources read_mux]]
        } elseif {[dict get $gates $name role] eq "final"} {
            lappend places [centre $flop]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        dict set gates $name target [list $x $y]
        if {![dict exists $drawn $name]} {
            lassign [draw_spares $gates [list $name] all $drawn] more problem
            set drawn [dict merge $drawn $more]
        }
    }
    return [list $gates $drawn]
}

# Loads of each gate's output: the input caps it drives and 1 fF per 10 um
set wire_cap_per_um 0.1
set flop_master SDFHx1_ASAP7_75t_R
proc gate_loads {gates drawn flop} {
    global wire_cap_per_um flop_master sources
    set loads [dict create]
    dict for {name gate} $gates {
        set load 0.0
        set place [centre [dict get $drawn $name]]
        dict for {other other_gate} $gates {
            foreach input [dict get $other_gate inputs] {
                if {$input eq $name} {
                    set load [expr {$load + [input_cap [[[dict get $drawn $other] getMaster] getName]]
                                    + $wire_cap_per_um * [distance $place [centre [dict get $drawn $other]]]}]
                }
            }
        }
        if {$name eq "final"} {
            set load [expr {$load + [dict get [liberty_cell $flop_master ss] caps D]
                            + $wire_cap_per_um * [distance $place [centre $flop]]}]
        } elseif {$name eq "read_out"} {
            set mux [dict get $sources read_mux]
            set load [expr {$load + [input_cap [[$mux getMaster] getName]]
                            + $wire_cap_per_um * [distance $place [centre $mux]]}]
        }
        dict set loads $name $load
    }
    return $loads
}

# Gates from a pair up to the flag's D
proc gate_path {gates start} {
    set path [list $start]
    while {[lindex $path end] ne "final"} {
        set next ""
        dict for {name gate} $gates {
            if {[lindex $path end] in [dict get $gate inputs]} {
                set next $name
            }
        }
        lappend path $next
    }
    return $path
}

# Setup of each counter's wrap path at the flag's D (SS, func)
# The flag's required time is the counter's own, moved by the difference of
# the two capture clocks and of the pessimism removed from the launch clock.
# Both registers are the same scan flop, so the setup time is the counter's.
# The median figure leaves out wires, as attempt 1 did, and the Liberty figure
# adds the load of the pair's input and wire to each counter's D driver.
proc setup_rows {gates drawn flop clock_shift} {
    global counters stage_delay wire_cap_per_um
    set loads [gate_loads $gates $drawn $flop]
    set flag_capture [expr {[slow_clock_arrival [get_pins "[$flop getName]/CLK"] min] + $clock_shift}]
    set rows {}
    dict for {name gate} $gates {
        if {[dict get $gate role] ne "pair"} {
            continue
        }
        set path [gate_path $gates $name]
        foreach input [dict get $gate inputs] {
            if {![string match gated:* $input]} {
                continue
            }
            set unit [string range $input 6 end]
            set counter [dict get $counters $unit]
            set pair_inst [dict get $drawn $name]
            set driver_master [[[dict get $counter driver] getMaster] getName]
            set added_cap [expr {[input_cap [[$pair_inst getMaster] getName]]
                                 + $wire_cap_per_um * [distance [centre [dict get $counter driver]] [centre $pair_inst]]}]
            set before [lindex [cell_stage $driver_master ss [dict get $counter driver_input_slew] [dict get $counter driver_load]] 0]
            set after [lindex [cell_stage $driver_master ss [dict get $counter driver_input_slew] \
                [expr {[dict get $counter driver_load] + $added_cap}]] 0]
            set added_delay [expr {1.05 * ($after - $before)}]
            set median 0.0
            set estimate 0.0
            set slew [dict get $counter slew]
            foreach stage $path {
                set master [[[dict get $drawn $stage] getMaster] getName]
                if {[dict exists $stage_delay $master]} {
                    set median [expr {$median + [dict get $stage_delay $master]}]
                } else {
                    # No AOI22 is placed outside the spares, so it takes the OAI22's median
                    set median [expr {$median + [dict get $stage_delay OAI22x1_ASAP7_75t_R]}]
                }
                lassign [cell_stage $master ss $slew [dict get $loads $stage]] delay slew
                set estimate [expr {$estimate + 1.05 * $delay}]
            }
            set required [expr {[dict get $counter required] + $flag_capture - [dict get $counter capture]
                                + [common_pessimism [dict get $counter start] $flop] - [dict get $counter crpr]}]
            set arrival [expr {[dict get $counter arrival] + $added_delay}]
            lappend rows [dict create unit $unit stages [llength $path] arrival [dict get $counter arrival] \
                added $added_delay required $required \
                median_margin [expr {$required - [dict get $counter arrival] - $median}] \
                estimate_margin [expr {$required - $arrival - $estimate}] \
                own_slack [expr {[dict get $counter required] - $arrival}]]
        }
    }
    return [lsort -command {apply {{a b} {
        expr {[dict get $a estimate_margin] < [dict get $b estimate_margin] ? -1 : 1}}}} $rows]
}

proc report_setup {title rows} {
    line "\n$title"
    line [format "%-38s %6s %8s %6s %9s %10s %10s %10s" counter stages "D31" "+load" required \
        "margin med" "margin lib" "own slack"]
    set worst_median {1e9 ""}
    set worst_estimate {1e9 ""}
    foreach row $rows {
        line [format "%-38s %6d %8.1f %+6.1f %9.1f %+10.1f %+10.1f %+10.1f" [dict get $row unit] \
            [dict get $row stages] [dict get $row arrival] [dict get $row added] [dict get $row required] \
            [dict get $row median_margin] [dict get $row estimate_margin] [dict get $row own_slack]]
        if {[dict get $row median_margin] < [lindex $worst_median 0]} {
            set worst_median [list [dict get $row median_margin] [dict get $row unit]]
        }
        if {[dict get $row estimate_margin] < [lindex $worst_estimate 0]} {
            set worst_estimate [list [dict get $row estimate_margin] [dict get $row unit]]
        }
    }
    return [list $worst_median $worst_estimate]
}

# Spare buffers or inverter pairs in series from the flag's leaf to its clock pin
proc clock_push {flop kinds {taken {}}} {
    global spare_kinds wire_cap_per_um flop_master
    set chain {}
    foreach kind $kinds {
        set nearest ""
        set nearest_gap 1e9
        foreach name [dict keys $spare_kinds] {
            set inst [[ord::get_db_block] findInst $name]
            if {[dict get $spare_kinds $name] eq $kind && $inst ni $chain && $inst ni $taken
                && [distance [centre $inst] [centre $flop]] < $nearest_gap} {
                set nearest $inst
                set nearest_gap [distance [centre $inst] [centre $flop]]
            }
        }
        lappend chain $nearest
    }
    set clock_pin [get_pins "[$flop getName]/CLK"]
    set slow_slew [get_property $clock_pin slew_max_rise]
    set fast_slew [get_property $clock_pin slew_min_rise]
    set push [dict create late_ss 0.0 early_ss 0.0 late_ff 0.0 early_ff 0.0 buffers $chain]
    for {set index 0} {$index < [llength $chain]} {incr index} {
        set buffer [lindex $chain $index]
        set master [[$buffer getMaster] getName]
        if {$index + 1 < [llength $chain]} {
            set next [lindex $chain [expr {$index + 1}]]
            set load [expr {[input_cap $master] + $wire_cap_per_um * [distance [centre $buffer] [centre $next]]}]
        } else {
            set load [expr {[dict get [liberty_cell $flop_master ss] caps CLK]
                            + $wire_cap_per_um * [distance [centre $buffer] [centre $flop]]}]
        }
        lassign [cell_stage $master ss $slow_slew $load] slow slow_slew
        lassign [cell_stage $master ff $fast_slew $load min] fast fast_slew
        dict set push late_ss [expr {[dict get $push late_ss] + 1.05 * $slow}]
        dict set push early_ss [expr {[dict get $push early_ss] + 0.95 * $slow}]
        dict set push late_ff [expr {[dict get $push late_ff] + 1.05 * $fast}]
        dict set push early_ff [expr {[dict get $push early_ff] + 0.95 * $fast}]
    }
    return $push
}

# Pessimism shared at FF by the flag's clock and the launch of a net's shortest path
proc fast_pessimism {pin flop_drivers fast_late} {
    set end [lindex [find_timing_paths -through $pin -path_delay min -corner ff] 0]
    if {$end eq ""} {
        return 0.0
    }
    set start [sta::sta_to_db_inst [[$end startpoint] instance]]
    if {[$start findITerm CLK] eq "NULL"} {
        return 0.0
    }
    foreach driver [clock_drivers $start] {
        set name [$driver getName]
        if {$name in $flop_drivers && [dict exists $fast_late $name]} {
            return [expr {[dict get $fast_late $name] - [get_property [get_pins "$name/Y"] arrival_min_rise]}]
        }
    }
    return 0.0
}

# Shortest paths into the flag's D (FF, func)
# The capture clock and hold time are those of a register on the flag's leaf.
# Pessimism removal is credited from the launch of each net's shortest path.
proc hold_rows {gates drawn flop push} {
    global counters sources
    set loads [gate_loads $gates $drawn $flop]
    set clock_pin [get_pins "[$flop getName]/CLK"]
    set leaf [[$flop findITerm CLK] getNet]
    set sink ""
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]]
            && [[$inst getMaster] getName] eq [[$flop getMaster] getName]} {
            set sink $inst
            break
        }
    }
    set end [lindex [find_timing_paths -to [get_pins "[$sink getName]/D"] -path_delay min -corner ff] 0]
    set offset [expr {[slow_clock_arrival $clock_pin max] - [slow_clock_arrival [get_pins "[$sink getName]/CLK"] max]}]
    set required [expr {([$end data_required_time] - [$end crpr]) * 1e12 + $offset + [dict get $push late_ff]}]
    set capture_late [expr {[$end target_clk_arrival] * 1e12 + $offset + [dict get $push late_ff]}]
    set launch_early [expr {[get_property $clock_pin arrival_min_rise] + [dict get $push early_ff]}]
    set own_credit [expr {$capture_late - $launch_early}]

    # Read the late FF arrivals along the flag's leaf path from the timer's report
    with_output_to_variable clock_report {
        report_checks -to [get_pins "[$sink getName]/D"] -path_delay min -corner ff \
            -format full_clock_expanded -digits 3
    }
    set fast_late [dict create]
    set capture_part 0
    foreach report_line [split $clock_report \n] {
        if {[string match "*data arrival time*" $report_line]} {
            set capture_part 1
        }
        if {$capture_part && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)/Y\s} $report_line -> time inst]} {
            dict set fast_late $inst $time
        }
    }
    set flop_drivers [lmap driver [clock_drivers $flop] {$driver getName}]

    # Delays after each start, fastest arc at FF with the early derate
    set paths [dict create]
    dict for {name gate} $gates {
        if {[dict get $gate role] eq "pair"} {
            foreach input [dict get $gate inputs] {
                set pin [get_pins "[[dict get $sources $input] getName]/[expr {[string match gated:* $input] ? "Y" : "QN"}]"]
                dict set paths $input [list [early_arrival $pin] [gate_path $gates $name] \
                    [fast_pessimism $pin $flop_drivers $fast_late]]
            }
        }
    }
    set gn_pin [get_pins "[[dict get $sources gn] getName]/Y"]
    dict set paths gn [list [early_arrival $gn_pin] {final} [fast_pessimism $gn_pin $flop_drivers $fast_late]]
    set flag_load 0.0
    foreach name {final read_and} {
        set flag_load [expr {$flag_load + [input_cap [[[dict get $drawn $name] getMaster] getName]]}]
    }
    set clock_to_output [lindex [cell_stage [[$flop getMaster] getName] ff 20.0 $flag_load min] 0]
    dict set paths flag [list [expr {$launch_early + 0.95 * $clock_to_output}] {final} $own_credit]
    set rows {}
    dict for {start path} $paths {
        lassign $path arrival stages credit
        foreach stage $stages {
            set master [[[dict get $drawn $stage] getMaster] getName]
            set arrival [expr {$arrival + 0.95 * [lindex [cell_stage $master ff 10.0 [dict get $loads $stage] min] 0]}]
        }
        lappend rows [list $start $arrival [expr {$arrival - $required + $credit}] $credit]
    }
    return [list [lsort -real -index 2 $rows] $required $capture_late]
}

# Value of the design's gates for one set of inputs
proc gate_value {role values} {
    switch -- $role {
        pair - final {
            lassign $values a1 a2 b1 b2
            return [expr {!(($a1 || $a2) && ($b1 || $b2))}]
        }
        nor2 {return [expr {![lindex $values 0] && ![lindex $values 1]}]}
        nand2 {return [expr {!([lindex $values 0] && [lindex $values 1])}]}
        inv {return [expr {![lindex $values 0]}]}
    }
}

proc design_value {gates order inputs} {
    foreach name $order {
        set values [lmap input [dict get $gates $name inputs] {
            expr {[dict exists $inputs $input] ? [dict get $inputs $input] : [dict get $inputs gate:$input]}
        }]
        dict set inputs gate:$name [gate_value [dict get $gates $name role] $values]
    }
    return $inputs
}

# Compare the flag's next value and read bit with the changed RTL's
# Every counter is driven through all 64 values of reset, clear, enable, flag,
# bit 31 and the incremented bit 31, with the other fifteen idle and then at
# random. The counter's D is that of the frozen RTL: zero in reset or clear,
# the incremented bit when enabled, bit 31 otherwise.
proc prove_flag {gates order {broken {}}} {
    set units {}
    dict for {name gate} $gates {
        foreach input [dict get $gate inputs] {
            if {[string match gated:* $input]} {
                lappend units [string range $input 6 end]
            }
        }
    }
    expr {srand(1)}
    set cases 0
    set failures 0
    foreach unit $units {
        foreach others {idle random random random} {
            set state [dict create]
            foreach other $units {
                if {$others eq "idle"} {
                    dict set state $other {0 0}
                } else {
                    dict set state $other [list [expr {int(rand() * 2)}] [expr {int(rand() * 2)}]]
                }
            }
            for {set vector 0} {$vector < 64} {incr vector} {
                lassign [lmap bit {5 4 3 2 1 0} {expr {($vector >> $bit) & 1}}] reset_n clear enable flag bit inc
                dict set state $unit [list $bit $inc]
                set status_n [expr {int(rand() * 2)}]
                set read [expr {int(rand() * 2)}]
                set inputs [dict create gn [expr {!($reset_n && !$clear)}] flag [expr {!$flag}] status_n $status_n read $read]
                set wrap 0
                dict for {name pair} $state {
                    lassign $pair q incremented
                    set d [expr {$reset_n && !$clear && ($enable ? $incremented : $q)}]
                    dict set inputs inverted:$name [expr {!$q}]
                    dict set inputs gated:$name $d
                    set wrap [expr {$wrap || ($q && !$incremented)}]
                }
                set inputs [dict merge $inputs $broken]
                set values [design_value $gates $order $inputs]
                set expected [expr {$reset_n && !$clear && ($flag || ($enable && $wrap))}]
                set expected_read [expr {$read || ($flag && !$status_n)}]
                incr cases
                if {[dict get $values gate:final] != $expected || [dict get $values gate:read_out] != $expected_read} {
                    incr failures
                }
            }
        }
    }
    return [list $cases $failures]
}
set logic_order {pair_0 pair_1 pair_2 pair_3 pair_4 pair_5 pair_6 pair_7
    nor_c nor_e nand_z nor_a nor_b nand_y nor_w final read_and read_or read_out}

# Count the kinds drawn and the groups they come from
proc drawn_kinds {drawn} {
    global spare_kinds
    set kinds [dict create]
    set from {}
    foreach inst [dict values $drawn] {
        dict incr kinds [dict get $spare_kinds [$inst getName]]
        regexp {^spare_(\d+)_} [$inst getName] -> group
        if {$group ni $from} {
            lappend from $group
        }
    }
    return [list $kinds [lsort -integer $from]]
}

proc available_kinds {allowed} {
    global groups spare_kinds
    set kinds [dict create]
    foreach group $allowed {
        foreach inst [dict get $groups $group] {
            dict incr kinds [dict get $spare_kinds [$inst getName]]
        }
    }
    return $kinds
}

# Report cells, groups and the fit within reach of one design
proc report_cells {gates drawn extra} {
    global near_groups wide_groups spare_reach wide_reach design_order
    lassign [drawn_kinds $drawn] kinds from
    set roles [dict create]
    dict for {name gate} $gates {
        dict incr roles [dict get $gate role]
    }
    dict for {role count} $extra {
        dict incr roles $role $count
    }
    line "  gates by role: [join [lmap {role count} $roles {format "%s %d" $role $count}] ", "]"
    line "  nearest spares by kind: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "] from groups [join [lmap group $from {format g%s $group}] ", "]"
    foreach {reach allowed} [list $spare_reach $near_groups $wide_reach $wide_groups] {
        set available [available_kinds $allowed]
        lassign [draw_spares $gates [concat [lsearch -all -inline $design_order pair_*] final \
            [lsearch -all -inline -not [lsearch -all -inline -not $design_order pair_*] final]] $allowed] fitted problem
        foreach kind {buf inv} {
            set needed [expr {[dict exists $extra $kind] ? [dict get $extra $kind] : 0}]
            if {$kind eq "inv"} {
                incr needed [llength [lsearch -all [dict values [dict map {name gate} $gates {dict get $gate role}]] inv]]
            }
            set held [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]
            if {$problem eq "" && $needed > $held} {
                set problem "$needed $kind, $held in reach"
            }
        }
        line [format "  within %.0f um (%s): %s; in reach %s" $reach \
            [join [lmap group $allowed {format g%s $group}] ", "] \
            [expr {$problem eq "" ? "fits" : "does not fit, $problem"}] \
            [join [lmap kind {oai22 aoi22 nor2 nand2 inv buf flop} {
                format "%s %d" $kind [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]}] ", "]]
    }
}

# Build, place and time the gated design for each usable flag flop
# Insertion target through both levels at SS
set clock_window_end 646.0
set best ""
foreach flop_name {spare_4_flop spare_5_flop} {
    set flop [$block findInst $flop_name]
    set flag_capture [slow_clock_arrival [get_pins "$flop_name/CLK"] min]
    set slack_order {}
    dict for {unit counter} $counters {
        set slack [expr {[dict get $counter required] + $flag_capture - [dict get $counter capture]
                         + [common_pessimism [dict get $counter start] $flop] - [dict get $counter crpr]
                         - [dict get $counter arrival]}]
        lappend slack_order [list $unit $slack]
    }
    set order [lmap pair [lsort -real -index 1 $slack_order] {lindex $pair 0}]
    lassign [aim_gates [gated_design $order] $design_order {} $flop] gates drawn
    set rows [setup_rows $gates $drawn $flop 0.0]
    set worst [tcl::mathfunc::min {*}[lmap row $rows {dict get $row estimate_margin}]]
    line [format "flag flop %s: worst wrap margin %+.1f ps (Liberty, before wire resistance)" $flop_name $worst]
    if {$best eq "" || $worst > [lindex $best 1]} {
        set best [list $flop_name $worst $gates $drawn $rows]
    }
}
lassign $best flop_name - gates drawn rows
set flop [$block findInst $flop_name]

# Attempt 2: gated wrap terms, latest pair nearest the flag's D
line "\nAttempt 2: gated wrap terms, flag flop $flop_name, tree for the pairs in order of margin"
report_cells $gates $drawn {flop 1}
line "  placed: [join [lmap name $design_order {format "%s %s" $name [[dict get $drawn $name] getName]}] ", "]"
lassign [report_setup "Attempt 2 setup at the flag's D (SS, func): med = median stage delay of the design's own cells, lib = Liberty at the placed loads" $rows] \
    worst_median worst_estimate
lassign [hold_rows $gates $drawn $flop {late_ss 0.0 early_ss 0.0 late_ff 0.0 early_ff 0.0}] holds hold_required
lassign [lindex $holds 0] hold_start hold_arrival hold_margin
line [format "  shortest path into the flag's D (FF): from %s, arrival %.1f ps, required %.1f ps, hold margin %+.1f ps" \
    $hold_start $hold_arrival $hold_required $hold_margin]

# Read path into core_read_q[2], through the new OR ahead of the multiplexer
set read_end [lindex [find_timing_paths -to [get_pins {u_axi_regs.core_read_q[2]$_DFFE_PP_/D}] -path_delay max -corner ss] 0]
set read_required [expr {[$read_end data_required_time] * 1e12}]
set mux_delay [expr {[late_arrival [driver_pin _14861_]] - [late_arrival [driver_pin _14860_]]}]
set read_loads [gate_loads $gates $drawn $flop]
set read_tail 0.0
foreach stage {read_or read_out} {
    set read_tail [expr {$read_tail + 1.05 * [lindex [cell_stage [[[dict get $drawn $stage] getMaster] getName] ss 40.0 [dict get $read_loads $stage]] 0]}]
}
set read_and_delay [expr {1.05 * [lindex [cell_stage [[[dict get $drawn read_and] getMaster] getName] ss 40.0 [dict get $read_loads read_and]] 0]}]
set flag_output [expr {[slow_clock_arrival [get_pins "$flop_name/CLK"] max]
                       + 1.05 * [lindex [cell_stage $flop_master ss 40.0 4.0] 0]}]
set read_through_core [expr {[late_arrival [driver_pin _14860_]] + $read_tail + $mux_delay}]
set read_through_flag [expr {max($flag_output, [late_arrival [driver_pin _14833_]]) + $read_and_delay + $read_tail + $mux_delay}]
line [format "  read path at core_read_q\[2\] (SS): required %.1f ps, through core_read\[2\] %+.1f ps, through the flag %+.1f ps (release 1.5 %+.1f ps)" \
    $read_required [expr {$read_required - $read_through_core}] [expr {$read_required - $read_through_flag}] \
    [expr {[$read_end slack] * 1e12}]]
line [format "  wire allowance: the Liberty figure holds wire capacitance only, so %+.1f ps is left for wire resistance to reach +10 ps" \
    [expr {[lindex $worst_estimate 0] - 10.0}]]
set attempt_two [list $worst_median $worst_estimate $hold_margin $hold_start]

# Prove the gated design against the changed RTL's flag
lassign [prove_flag $gates $logic_order] cases failures
line [format "  logic proof: %d cases over the 16 counters, %d mismatches" $cases $failures]
lassign [prove_flag $gates $logic_order {gn 0}] broken_cases broken_failures
line [format "  logic proof on a broken flag gate (clear and reset left out): %d mismatches of %d" $broken_failures $broken_cases]
if {$failures != 0 || $broken_failures == 0} {
    error "logic proof of the gated design failed"
}

# Attempt 3: attempt 2 with the flag's capture clock made later
# A spare buffer or inverter pair between the leaf and the flag's clock pin
# moves its capture as far as the clock window allows at SS. The flop's leaf
# is unchanged, but its sink moves behind the new cells.
set clock_pin [get_pins "$flop_name/CLK"]
set leaf_arrival [slow_clock_arrival $clock_pin max]
set push [clock_push $flop {}]
foreach kinds {{buf} {inv inv} {inv inv inv inv} {buf inv inv} {buf buf}} {
    set longer [clock_push $flop $kinds [dict values $drawn]]
    line [format "  clock push by %-18s %+6.1f ps (SS, late), at the pin %.1f ps" [join $kinds " "] \
        [dict get $longer late_ss] [expr {$leaf_arrival + [dict get $longer late_ss]}]]
    if {$leaf_arrival + [dict get $longer late_ss] <= $clock_window_end
        && [dict get $longer late_ss] > [dict get $push late_ss]} {
        set push $longer
    }
}
set push_kinds [lmap inst [dict get $push buffers] {dict get $spare_kinds [$inst getName]}]
line "\nAttempt 3: attempt 2 with the flag's clock pin behind [join $push_kinds " "]"
line [format "  clock at %s (SS, late): leaf %.1f ps, after the push %.1f ps, window end %.1f ps; capture moves %+.1f ps (SS, early), %+.1f ps (FF, late)" \
    $flop_name $leaf_arrival [expr {$leaf_arrival + [dict get $push late_ss]}] $clock_window_end \
    [dict get $push early_ss] [dict get $push late_ff]]
line "  clock cells: [join [lmap inst [dict get $push buffers] {$inst getName}] ", "]"
set push_roles [dict create flop 1]
foreach kind $push_kinds {
    dict incr push_roles $kind
}
report_cells $gates $drawn $push_roles
set pushed_rows [setup_rows $gates $drawn $flop [dict get $push early_ss]]
lassign [report_setup "Attempt 3 setup at the flag's D (SS, func)" $pushed_rows] pushed_median pushed_estimate
lassign [hold_rows $gates $drawn $flop $push] pushed_holds pushed_required
line "  shortest paths into the flag's D (FF, func)"
foreach hold [lrange $pushed_holds 0 3] {
    line [format "    from %-48s arrival %7.1f ps, required %7.1f ps, pessimism removed %5.1f ps, hold margin %+.1f ps" \
        [lindex $hold 0] [lindex $hold 1] $pushed_required [lindex $hold 3] [lindex $hold 2]]
}
lassign [lindex $pushed_holds 0] pushed_hold_start - pushed_hold_margin
line [format "  wire allowance: %+.1f ps for wire resistance to reach +10 ps" [expr {[lindex $pushed_estimate 0] - 10.0}]]

# Summary of the three attempts
line "\nSummary, worst setup margin at the flag's D against the +10 ps target, before wire resistance"
line [format "  attempt 1 (incremented bit 31, balanced tree): %+.1f ps, median stages" $attempt_one_worst]
lassign $attempt_two two_median two_estimate two_hold two_hold_start
line [format "  attempt 2 (gated terms, unbalanced tree): %+.1f ps at %s (median), %+.1f ps at %s (Liberty); hold %+.1f ps from %s" \
    {*}$two_median {*}$two_estimate $two_hold $two_hold_start]
line [format "  attempt 3 (attempt 2, capture %+.1f ps later at SS): %+.1f ps at %s (median), %+.1f ps at %s (Liberty); hold %+.1f ps from %s" \
    [dict get $push early_ss] {*}$pushed_median {*}$pushed_estimate $pushed_hold_margin $pushed_hold_start]
line [format "budget: best wrap path margin %+.1f ps against the +10 ps target, before wire resistance" \
    [expr {max($attempt_one_worst, [lindex $two_estimate 0], [lindex $pushed_estimate 0])}]]
close $report

# Fail below the target, so the miss shows in every run
set best [expr {max($attempt_one_worst, [lindex $two_estimate 0], [lindex $pushed_estimate 0])}]
if {$best < 10.0} {
    puts [format "budget: FAIL, no design reaches +10 ps (best %+.1f ps)" $best]
    exit 1
}
puts "budget: PASS"
