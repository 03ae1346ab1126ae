# ---------------------------------------------------------------------------
# grade_figures.tcl    Figures of the grade section, one corner
# ---------------------------------------------------------------------------

# Each session reads the Liberty of one corner, so that no scene can take
# the delays of another.
set corner $::env(FIGURES_CORNER)
define_corners $corner
foreach lef $::env(FIGURES_LEFS) { read_lef $lef }
foreach lib $::env(FIGURES_LIBS) { read_liberty -corner $corner $lib }
read_def $::env(FIGURES_DEF)
read_spef -corner $corner $::env(FIGURES_SPEF)

# The port budgets reference the register nearest the tree's mean, which
# the constraints find on the parasitics, so they are read last.
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(FIGURES_REPORT) w]
set period [get_property [get_clocks clk_core] period]

proc line {section name args} {
    puts $::report [format "%-12s %-26s %s" $section $name [join $args " "]]
}

proc plain {name} { string map {\\ {}} $name }

line session name $::env(FIGURES_SESSION)
line session def $::env(FIGURES_DEF)
line session spef $::env(FIGURES_SPEF)
line session corner $corner
line session period [format %.3f $period]

# ---------------------------------------------------------------------------
# Path reports
# ---------------------------------------------------------------------------

# Each path of a report_checks call as a dict. The library check keeps the
# Liberty's sign, and a call that gives no path is an error.
proc paths {args} {
    with_output_to_variable text [list report_checks {*}$args -digits 4]
    set found {}
    foreach chunk [lrange [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] 1 end] {
        set path [dict create start [lindex [split $chunk] 0] clocks {} points {} check 0.0]
        regexp {Endpoint: (\S+)} $chunk -> end
        dict set path end $end
        foreach row [split $chunk \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $row -> delay time]} {
                dict lappend path clocks $delay
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $row -> delay time kind]} {
                dict set path check [expr {$kind eq "setup" ? -$delay : $delay}]
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $row -> time]} {
                if {![dict exists $path arrival]} { dict set path arrival $time }
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $row -> slack]} {
                dict set path slack $slack
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $row -> delay time pin cell]} {
                dict lappend path points [list $pin $cell $delay $time]
            }
        }
        foreach key {arrival slack} {
            if {![dict exists $path $key]} { error "grade figures: no $key in the path from [dict get $path start]" }
        }
        lappend found $path
    }
    if {![llength $found]} { error "grade figures: no path for report_checks $args" }
    return $found
}

# register clock pin to the path's end, clock-to-output included
proc path_delay {path} {
    expr {[dict get $path arrival] - [lindex [dict get $path clocks] 0]}
}

# the launch register's arc, the point after its clock pin
proc clock_to_q {path} {
    lindex [dict get $path points] 1 2
}

# first point whose pin name starts with the prefix
proc point_at {path prefix} {
    foreach point [dict get $path points] {
        if {[string equal -length [string length $prefix] $prefix [lindex $point 0]]} { return $point }
    }
    error "grade figures: no point $prefix on the path to [dict get $path end]"
}

# SRAMs by their names in the timer
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set sram_insts [plain [$inst getName]] $inst }
}
set srams [lsort -dictionary [dict keys $sram_insts]]

proc bank {sram} {
    if {[regexp {g_bank\[(\d+)\]} $sram -> index]} { return "bank$index" }
    return log
}

proc sram_pins {sram kinds} {
    set pins {}
    foreach kind $kinds {
        set pins [concat $pins [get_pins -quiet "$sram/$kind"]]
    }
    return $pins
}

# ---------------------------------------------------------------------------
# Register tree and SRAM clock pins
# ---------------------------------------------------------------------------

# The arrivals are those of clock_arrival.tcl: midway between early and
# late, registers without SRAMs and clock gates. Its procs are not sourced,
# because openroad runs a captured report in a frame of its own, where
# their local names are unknown. The command is built as a list here.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 4 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

proc register_arrivals {} {
    set found {}
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match *gcp* $master]} continue
        set time [clock_arrival $pin]
        if {$time ne ""} { dict set found [get_full_name $pin] $time }
    }
    return $found
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc measure_tree {} {
    set arrivals [register_arrivals]
    set times [dict values $arrivals]
    set ::tree_mean [mean_of $times]
    line tree registers [llength $times]
    line tree mean [format %.3f $::tree_mean]
    line tree min [format %.3f [tcl::mathfunc::min {*}$times]]
    line tree max [format %.3f [tcl::mathfunc::max {*}$times]]
}

# Buffers from the clock port to a pin, the SRAM branch's own included.
proc clock_buffers {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend cells [$inst getName] [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { error "grade figures: [$inst getName] on an SRAM clock is no buffer" }
        set net [$input getNet]
    }
    return $cells
}

proc measure_srams {} {
    foreach sram $::srams {
        set cells [clock_buffers [[dict get $::sram_insts $sram] findITerm A_CLK]]
        set branch 0
        foreach {name master} $cells {
            if {[string match sram_clock_*_buf $name] && $name ne "sram_clock_root_buf"} { incr branch }
        }
        set arrival [clock_arrival [get_pins $sram/A_CLK]]
        if {$arrival eq ""} { error "grade figures: clk_core does not reach $sram/A_CLK" }
        line sram [bank $sram] [format "arrival %.4f lead %.3f buffers %d branch %d" \
                                    $arrival [expr {$::tree_mean - $arrival}] [expr {[llength $cells] / 2}] $branch]
    }
}

# ---------------------------------------------------------------------------
# Clock tree levels
# ---------------------------------------------------------------------------

# Walks the register tree from the port through buffers and clock gates,
# the SRAM branch left out. A register's level counts the buffers ahead of
# it, and a tree depth counts the gates as well.
proc walk_clock {net depth level masters gated} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sram_clock_* $name]} continue
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set buffer [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        set gate [string match *gcp* $master]
        if {!$buffer && !$gate} {
            dict set ::sinks "$name/[[$load getMTerm] getName]" [list $level $masters $gated]
            continue
        }
        if {$buffer} { dict set ::depths [expr {$depth + 1}] $name $master }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                walk_clock [$term getNet] [expr {$depth + 1}] [expr {$level + $buffer}] \
                    [concat $masters $master] [expr {$gated || $gate}]
            }
        }
    }
}

proc measure_levels {} {
    set ::depths {}
    set ::sinks {}
    walk_clock [[$::block findBTerm clk_core] getNet] 0 0 {} 0
    set counts {}
    set gated 0
    set size_two 0
    dict for {pin entry} $::sinks {
        lassign $entry level masters behind_gate
        dict incr counts $level
        incr gated $behind_gate
        if {"sg13g2_buf_2" in $masters} { incr size_two }
    }
    line levels registers [dict size $::sinks]
    foreach level [lsort -integer [dict keys $counts]] {
        line levels behind_${level}_buffers [dict get $counts $level]
    }
    line levels behind_gate $gated
    line levels with_buf_2 $size_two
    foreach depth [lsort -integer [dict keys $::depths]] {
        set kinds {}
        foreach master [dict values [dict get $::depths $depth]] { dict incr kinds $master }
        line levels depth_$depth [dict size [dict get $::depths $depth]] \
            {*}[lmap {master count} [lsort -stride 2 $kinds] {string cat $master=$count}]
    }
}

# ---------------------------------------------------------------------------
# Hold buffers by the SRAMs they feed
# ---------------------------------------------------------------------------

# The SRAM pins that a net reaches through logic, up to the next register.
# Kept per net, since the cones of neighbouring hold buffers overlap.
proc reached {net} {
    set key [$net getName]
    if {[dict exists $::reach $key]} { return [dict get $::reach $key] }
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            set kind [expr {[string match A_BIST_* [[$load getMTerm] getName]] ? "bist" : "func"}]
            dict set found "[bank [plain [$inst getName]]]:$kind" 1
            continue
        }
        if {[dict exists $::registers [plain [$inst getName]]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set found [dict merge $found [reached [$term getNet]]]
            }
        }
    }
    dict set ::reach $key $found
    return $found
}

proc measure_hold_buffers {} {
    set ::reach {}
    set ::registers {}
    set ::hold_banks {}
    foreach cell [all_registers -cells] { dict set ::registers [get_full_name $cell] 1 }
    set total 0
    set by_sram {}
    set kinds {}
    foreach inst [$::block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        incr total
        set targets {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set targets [dict merge $targets [reached [$term getNet]]]
            }
        }
        set banks [lsort -unique [lmap target [dict keys $targets] {lindex [split $target :] 0}]]
        foreach sram $banks { dict incr by_sram $sram }
        set sides [lsort -unique [lmap target [dict keys $targets] {lindex [split $target :] 1}]]
        dict incr kinds [expr {[llength $sides] ? [join $sides +] : "registers"}]
        dict set ::hold_banks [$inst getName] $banks
    }
    line hold total $total
    dict for {kind count} $kinds { line hold into_$kind $count }
    foreach sram [lsort -dictionary [dict keys $by_sram]] { line hold into_$sram [dict get $by_sram $sram] }

    # the banks on short branches against the other SRAMs
    set short {bank0 bank1 bank2 bank3 bank5 bank7}
    set near 0
    set far 0
    dict for {name banks} $::hold_banks {
        if {![llength $banks]} continue
        set inside [llength [lmap sram $banks { if {$sram ni $short} continue; set sram }]]
        if {$inside} { incr near }
        if {$inside < [llength $banks]} { incr far }
    }
    line hold into_short_branches $near
    line hold into_other_srams $far
}

# ---------------------------------------------------------------------------
# SRAM reads
# ---------------------------------------------------------------------------

proc describe {path} {
    set cells [lmap point [lrange [dict get $path points] 2 end-1] {lindex $point 1}]
    format "%s -> %s cells %s" [plain [dict get $path start]] [plain [dict get $path end]] [join $cells ,]
}

# worst-slack read of the log SRAM
proc measure_log_read {} {
    set path [lindex [paths -path_delay max -through [get_pins u_log_sram.u_macro/A_DOUT*]] 0]
    set output [point_at $path u_log_sram.u_macro/A_DOUT]
    lassign [dict get $path clocks] launch capture
    line log_read path [describe $path]
    line log_read sram_clock [format %.3f $launch]
    line log_read output_at [format %.3f [lindex $output 3]]
    line log_read clock_to_output [format %.3f [lindex $output 2]]
    line log_read register_clock [format %.3f $capture]
    line log_read setup [format %.3f [dict get $path check]]
    line log_read after_output [format %.3f [expr {[dict get $path arrival] - [lindex $output 3]}]]
    line log_read slack [format %.3f [dict get $path slack]]
}

# Per SRAM, the read that needs the most wire, logic and setup after the
# output (d + su), over its 200 worst paths.
proc measure_reads {} {
    set worst_read {}
    foreach sram $::srams {
        set best {}
        foreach path [paths -path_delay max -through [sram_pins $sram A_DOUT*] -group_path_count 200 \
                          -endpoint_path_count 1] {
            set output [point_at $path $sram/A_DOUT]
            set after [expr {[dict get $path arrival] - [lindex $output 3]}]
            set need [expr {$after + [dict get $path check]}]
            if {$best eq "" || $need > [lindex $best 0]} {
                set best [list $need $after [dict get $path check] [describe $path]]
            }
        }
        lassign $best need after setup text
        line read [bank $sram] [format "after_output %.3f setup %.3f sum %.3f" $after $setup $need] $text
        if {$worst_read eq "" || $need > [lindex $worst_read 0]} { set worst_read [list $need [bank $sram]] }
    }
    line read worst [lindex $worst_read 1] [format %.3f [lindex $worst_read 0]]
}

# ---------------------------------------------------------------------------
# SRAM inputs
# ---------------------------------------------------------------------------

set input_kinds {
    address {A_ADDR*}
    data     {A_DIN* A_BM*}
    enable   {A_MEN A_WEN A_REN}
    bist     {A_BIST_ADDR* A_BIST_DIN* A_BIST_BM* A_BIST_MEN A_BIST_WEN A_BIST_REN}
}

# Longest (max) or shortest (min) path from a register's clock pin to an
# SRAM input of each kind, over four paths an endpoint.
proc measure_inputs {check} {
    foreach {kind patterns} $::input_kinds {
        set pins {}
        foreach sram $::srams { set pins [concat $pins [sram_pins $sram $patterns]] }
        set best {}
        foreach path [paths -path_delay $check -to $pins -group_path_count 100000 -endpoint_path_count 4 \
                          -unique_paths_to_endpoint] {
            if {[llength [dict get $path clocks]] < 2} continue
            set delay [path_delay $path]
            if {$best eq "" || ($check eq "max" ? $delay > [lindex $best 0] : $delay < [lindex $best 0])} {
                set best [list $delay $path]
            }
        }
        lassign $best delay path
        line inputs_$check $kind [format "%.3f clock_to_q %.3f check %.3f" $delay [clock_to_q $path] \
                                      [dict get $path check]] [describe $path]
    }
}

proc measure_longest_inputs {} { measure_inputs max }
proc measure_shortest_inputs {} { measure_inputs min }

# named paths, from the launch clock pin
proc measure_named {} {
    foreach {label from to} $::env(FIGURES_PATHS) {
        set from_pins [get_pins -quiet $from]
        set to_pins [get_pins -quiet $to]
        if {![llength $from_pins] || ![llength $to_pins]} { error "grade figures: no pins for the path $label" }
        set path [lindex [paths -path_delay [expr {$::corner eq "fast" ? "min" : "max"}] \
                              -from $from_pins -to $to_pins] 0]
        line named $label [format "%.3f clock_to_q %.3f check %.3f slack %.3f" [path_delay $path] \
                               [clock_to_q $path] [dict get $path check] [dict get $path slack]] [describe $path]
    }
}

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

proc measure_ports {} {
    set groups {
        capture {cap_valid cap_addr[*] cap_fail[*]}
        vd_start {vd_start}
        cap_ready {cap_ready}
        verdict {vd_ready vd_valid vd_addr[*] vd_class[*] vd_last}
        ahb {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
             ahb_hreadyout ahb_hresp ahb_hrdata[*]}
    }
    foreach {group names} $groups {
        set ports [get_ports $names]
        set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
        set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
        set worst {}
        foreach direction {in out} option {-from -to} ends [list $inputs $outputs] {
            if {![llength $ends]} continue
            set path [lindex [paths -path_delay max $option $ends] 0]
            line ports ${group}_$direction [format "slack %.3f" [dict get $path slack]] [describe $path]
            if {$worst eq "" || [dict get $path slack] < $worst} { set worst [dict get $path slack] }
        }
        line ports $group [format "slack %.3f" $worst]
    }

    # the reference and capture registers of the worst vd_start path
    set path [lindex [paths -path_delay max -from [get_ports vd_start]] 0]
    lassign [dict get $path clocks] reference capture
    set capture_pin [lindex [dict get $path points] end 0]
    regsub {/[^/]+$} $capture_pin /CLK capture_pin
    set capture_mid [clock_arrival [get_pins $capture_pin]]
    line vd_start reference [format "late %.3f tree_mean %.3f later_by %.3f" $reference $::tree_mean \
                                 [expr {$reference - $::tree_mean}]]
    line vd_start capture [format "early %.3f own %.3f earlier_by %.3f" $capture $capture_mid \
                               [expr {$capture_mid - $capture}]] [plain $capture_pin]
}

# ---------------------------------------------------------------------------
# Leakage
# ---------------------------------------------------------------------------

proc measure_leakage {} {
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
    line power leakage_mw [format %.4f [expr {$leakage * 1e3}]]
}

# ---------------------------------------------------------------------------
# Run the items of the session
# ---------------------------------------------------------------------------

foreach item $::env(FIGURES_ITEMS) {
    measure_$item
}
close $report
puts "grade figures: $::env(FIGURES_SESSION) written to $::env(FIGURES_REPORT)"
