# Read-back of one hand-off SDC at one corner, held against the source SDC read with the helper

source [file join [file dirname [file dirname [file normalize [info script]]]] flow handoff_sdc_session.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC_FILE)
set table $::env(HANDOFF_SLACKS)
set source_table_file [expr {[info exists ::env(HANDOFF_SOURCE_SLACKS)] ? $::env(HANDOFF_SOURCE_SLACKS) : ""}]
set role [expr {$source_table_file eq "" ? "source" : "delivered"}]
set tolerance 0.01

set failed 0
proc result {ok item detail} {
    global failed
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} {
        incr failed
    }
}

proc finish {} {
    global failed mode corner role
    puts "handoff sdc $role $mode $corner: $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Helper lines
# The delivered file must read without the helper, so a line that sources a
# file or asks for a mean arrival fails before anything is read.
if {$role eq "delivered"} {
    if {[catch {open $sdc} channel]} {
        result 0 source "$sdc can't be opened"
        finish
    }
    set number 0
    set found {}
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {[string index $line 0] ne "#"
            && [regexp {^source\s|\m(at_mean_arrival|mean_clock_arrival|clock_arrival::)} $line]} {
            lappend found "line $number: [string range $line 0 79]"
        }
    }
    close $channel
    result [expr {[llength $found] == 0}] source \
        "[file tail $sdc], [expr {[llength $found] ? [join $found {; }] : "no source line or helper call"}]"
    if {[llength $found]} {
        finish
    }
}

# Constraints
read_block $corner
set gate_pins [hold_clock_gates $mode]
if {$role eq "source"} {
    set ::clock_tree_built 1
}
set messages [read_constraints [list read_sdc $sdc] $gate_pins]
set detail [expr {[llength $messages] ? "[llength $messages] warnings or errors, first [lindex $messages 0]"
                  : "no warnings or errors"}]
if {[llength $gate_pins]} {
    append detail ", [llength $gate_pins] clock gate SE pins held at 0"
}
result [expr {[llength $messages] == 0}] read "[file tail $sdc] at $corner, $detail"
if {[llength $messages]} {
    finish
}

# Endpoints
sta::redirect_string_begin
check_setup -verbose
set report [unexpected_lines [sta::redirect_string_end] $gate_pins]
result [expr {[llength $report] == 0}] constrained [expr {[llength $report] == 0
    ? "check_setup clean, no unconstrained endpoint, unclocked register, missing port delay or loop"
    : "check_setup gives [llength $report] lines, [join [lrange $report 0 2] {; }]"}]

# Constraints as the timer holds them
set timer_sdc [file rootname $table].sdc
write_sdc -no_timestamp -digits 6 $timer_sdc
proc timer_lines {path} {
    set channel [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#.*)?$}]
    close $channel
    return $lines
}
set lines [timer_lines $timer_sdc]

# Reference pins by clock
set pins {}
foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set pins $clock $pin 1
    }
}

# Port slacks in ps
proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return inf
    }
    return [format %.4f $value]
}
set slacks {}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set object [get_ports $port]
    dict set slacks $port [list [slack [get_property $object slack_max]] [slack [get_property $object slack_min]]]
}
set worst [list [slack [sta::time_sta_ui [sta::worst_slack_cmd max]]] [slack [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

proc write_table {path} {
    global pins slacks worst timer_sdc
    set channel [open $path w]
    puts $channel "# Port slacks (ps), setup then hold, and the timer's constraints in [file tail $timer_sdc]"
    dict for {clock names} $pins {
        puts $channel "reference $clock [join [dict keys $names]]"
    }
    puts $channel "worst $worst"
    dict for {port values} $slacks {
        puts $channel "port $port $values"
    }
    close $channel
}

if {$role eq "source"} {
    dict for {clock names} $pins {
        puts "NOTE reference/$clock: [join [dict keys $names]]"
    }
    puts "NOTE slacks: [dict size $slacks] ports, worst setup [lindex $worst 0] ps, hold [lindex $worst 1] ps"
    if {$failed == 0} {
        write_table $table
    }
    finish
}
write_table $table

# Against the source SDC
proc read_table {path} {
    set found {references {} worst {} ports {}}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^#} $line]} {
            continue
        } elseif {[regexp {^reference (\S+) (.+)$} $line -> clock names]} {
            dict set found references $clock $names
        } elseif {[regexp {^worst (\S+) (\S+)$} $line -> setup hold]} {
            dict set found worst [list $setup $hold]
        } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
            dict set found ports $port [list $setup $hold]
        } else {
            close $channel
            error "unparsed line '$line'"
        }
    }
    close $channel
    return $found
}

proc shown {value} {
    if {$value eq "inf"} {
        return inf
    }
    return [format %.4f $value]
}

proc difference {a b} {
    if {$a eq "inf" || $b eq "inf"} {
        return [expr {$a eq $b ? 0.0 : "inf"}]
    }
    return [expr {abs($a - $b)}]
}

if {[catch {read_table $source_table_file} source_table] || [dict size [dict get $source_table ports]] == 0} {
    result 0 slacks "the source SDC's table [file tail $source_table_file] can't be read: $source_table"
    finish
}

dict for {clock names} [dict get $source_table references] {
    set delivered [expr {[dict exists $pins $clock] ? [join [dict keys [dict get $pins $clock]]] : "none"}]
    result [expr {$delivered eq $names}] reference/$clock "$delivered at $corner, source SDC with the helper $names"
}

set compared 0
set constrained 0
set missing {}
set over {}
set worst_difference {0.0 0.0}
set worst_port {- -}
dict for {port values} [dict get $source_table ports] {
    if {![dict exists $slacks $port]} {
        lappend missing $port
        continue
    }
    foreach side {0 1} source_value $values value [dict get $slacks $port] {
        incr compared
        if {$source_value ne "inf"} {
            incr constrained
        }
        set apart [difference $source_value $value]
        if {$apart eq "inf" || $apart > [lindex $worst_difference $side]} {
            lset worst_difference $side $apart
            lset worst_port $side $port
        }
        if {$apart eq "inf" || $apart > $tolerance} {
            lappend over "$port [lindex {setup hold} $side] $value against $source_value"
        }
    }
}
set extra [dict size [dict remove $slacks {*}[dict keys [dict get $source_table ports]]]]
foreach side {0 1} name {setup hold} {
    set apart [lindex $worst_difference $side]
    set at [expr {[lindex $worst_port $side] eq "-" ? "every port" : "port [lindex $worst_port $side]"}]
    puts "NOTE slacks/$name: worst difference [shown $apart] ps, at $at"
}
set largest [expr {"inf" in $worst_difference ? "inf" : [tcl::mathfunc::max {*}$worst_difference]}]
result [expr {$compared > 0 && [llength $over] == 0 && [llength $missing] == 0 && $extra == 0}] slacks \
    [format "%d ports, %d setup and hold slacks compared (%d constrained), worst difference %s ps, tolerance %.2f ps, %d over it%s%s" \
        [dict size $slacks] $compared $constrained [shown $largest] \
        $tolerance [llength $over] [expr {[llength $over] ? ", first [lindex $over 0]" : ""}] \
        [expr {[llength $missing] || $extra ? ", [llength $missing] ports missing and $extra extra" : ""}]]

set source_worst [dict get $source_table worst]
result [expr {[difference [lindex $worst 0] [lindex $source_worst 0]] <= $tolerance
              && [difference [lindex $worst 1] [lindex $source_worst 1]] <= $tolerance}] design \
    "worst setup [lindex $worst 0] ps and hold [lindex $worst 1] ps, source SDC [lindex $source_worst 0] and [lindex $source_worst 1] ps"

# The timer's constraints, line by line
if {[catch {timer_lines [file rootname $source_table_file].sdc} source_lines]} {
    result 0 constraints "the source SDC's write_sdc can't be read: $source_lines"
    finish
}
set differing 0
set first ""
foreach line $lines source_line $source_lines {
    if {$line ne $source_line} {
        incr differing
        if {$first eq ""} {
            set first "[string range $source_line 0 99] against [string range $line 0 99]"
        }
    }
}
result [expr {$differing == 0 && [llength $lines] > 0}] constraints \
    "write_sdc gives [llength $lines] lines, [llength $source_lines] from the source SDC, $differing differ[expr {$first eq "" ? "" : ", first $first"}]"
finish
