# Read-back of the hand-off abstract, netlists and SPEF in OpenROAD (HANDOFF_CHECK names the view)

set check $::env(HANDOFF_CHECK)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)
source $platform_dir/liberty_suppressions.tcl

set failed 0
proc result {ok item detail} {
    global failed
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} {
        incr failed
    }
}

proc finish {} {
    global check failed
    puts "handoff $check: $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Warning and error lines of a command's messages
proc quiet {script} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {$code} {
        append log "\nERROR $message"
    }
    return [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
}

proc tally {messages} {
    if {[llength $messages] == 0} {
        return "no warnings or errors"
    }
    return "[llength $messages] warnings or errors, first [lindex $messages 0]"
}

proc names {items} {
    if {[llength $items] == 0} {
        return none
    }
    return [join [lrange $items 0 9] " "]
}

proc read_kit_lef {{cells 1}} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    if {!$cells} {
        return
    }
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
        fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
        read_lef $platform_dir/lef/$lef.lef
    }
}

proc read_kit_liberty {corner {scene ""}} {
    global platform_dir
    set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
    # A library that the kit also links under another date is read once
    foreach vt {LVT RVT SLVT} {
        set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
        foreach lib $libs {
            if {[file type $lib] eq "link"
                && [file join [file dirname $lib] [file readlink $lib]] in $libs} {
                continue
            }
            read_liberty {*}$options $lib
        }
    }
    foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty {*}$options $platform_dir/lib/NLDM/$master.lib
    }
}

# Pin names and uses of the block abstract
proc lef_pins {path} {
    set pins {}
    set file [open $path]
    set name ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
            dict set pins $name SIGNAL
        } elseif {$name ne "" && [regexp {^\s+USE\s+(\w+)} $line -> use]} {
            dict set pins $name $use
            set name ""
        }
    }
    close $file
    return $pins
}

# The supply netlist is linked on the LEF alone because the SRAM Liberty has
# no supply pins. Every master then lacks a Liberty cell, and only that
# warning is let through.
proc read_netlist {path {liberty 1}} {
    read_kit_lef
    if {$liberty && [llength [get_libs -quiet *]] == 0} {
        read_kit_liberty SS
    }
    set messages [quiet {
        read_verilog $path
        link_design baikal_rpb
    }]
    if {!$liberty} {
        set messages [lsearch -all -inline -not -regexp $messages {ORD-2011\] LEF master \S+ has no liberty cell}]
    }
    set against [expr {$liberty ? "the kit's LEF and SS Liberty" : "the kit's LEF"}]
    result [expr {[llength $messages] == 0}] link "[file tail $path] against $against, [tally $messages]"
    return [expr {[llength $messages] == 0}]
}

set block_lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$out_dir/baikal_rpb.lef"}]

switch $check {
    lef {
        # Abstract
        read_kit_lef 0
        set messages [quiet {read_lef $block_lef}]
        result [expr {[llength $messages] == 0}] read "[file tail $block_lef], [tally $messages]"
        set master [[ord::get_db] findMaster baikal_rpb]
        if {$master eq "NULL"} {
            result 0 macro "$block_lef holds no macro baikal_rpb"
            finish
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [$master getWidth]
        set height [$master getHeight]
        result [expr {[$master getType] eq "BLOCK"}] macro \
            [format "class %s, %.3f x %.3f um" [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

        # Pins
        set signal 0
        set stray {}
        set supply {POWER {} GROUND {}}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set type [$mterm getSigType]
            set boxes {}
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
            if {$type in {POWER GROUND}} {
                dict lappend supply $type $name
                set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
                result [expr {$layers eq "M9" && [llength $boxes] > 0}] supply/$name \
                    "USE $type, [llength $boxes] shapes on [join $layers {, }]"
                continue
            }
            incr signal
            set edge 0
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer in {M4 M5} && ([$box xMin] == 0 || [$box yMin] == 0
                    || [$box xMax] == $width || [$box yMax] == $height)} {
                    set edge 1
                }
            }
            if {[llength $boxes] != 1 || !$edge} {
                lappend stray $name
            }
        }
        result [expr {$signal > 0 && [llength $stray] == 0}] pins \
            "$signal signal pins, off the block edge or not one M4 or M5 shape: [names $stray]"
        foreach type {POWER GROUND} name {VDD VSS} {
            result [expr {[dict get $supply $type] eq $name}] supply "USE $type on [names [dict get $supply $type]]"
        }

        # Obstructions
        set obstructed {}
        foreach box [$master getObstructions] {
            dict incr obstructed [[$box getTechLayer] getName]
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            result [dict exists $obstructed $layer] obstruction/$layer \
                "[expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : 0}] OBS rectangles"
        }
        puts "NOTE obstruction: OBS on [join [lsort [dict keys $obstructed]] {, }]"
        finish
    }

    netlist {
        # Netlist with or without supply pins
        set path $::env(HANDOFF_NETLIST)
        set supply_pins [expr {[string match *_pg.v $path]}]
        if {![read_netlist $path [expr {!$supply_pins}]]} {
            finish
        }
        set block [ord::get_db_block]

        set wanted [lef_pins $block_lef]
        if {!$supply_pins} {
            set wanted [dict filter $wanted value SIGNAL]
        }
        set ports [lmap bterm [$block getBTerms] {$bterm getName}]
        set missing {}
        foreach name [dict keys $wanted] {
            if {$name ni $ports} {
                lappend missing $name
            }
        }
        set extra {}
        foreach name $ports {
            if {![dict exists $wanted $name]} {
                lappend extra $name
            }
        }
        result [expr {[llength $missing] == 0 && [llength $extra] == 0}] ports \
            "[llength $ports] ports against [dict size $wanted] abstract pins, missing [names $missing], extra [names $extra]"

        set macros 0
        set physical 0
        set loose {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr macros
            }
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                incr physical
            }
            if {$supply_pins} {
                foreach iterm [$inst getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type ni {POWER GROUND}} {
                        continue
                    }
                    set net [$iterm getNet]
                    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                    if {$net eq "NULL" || [$net getName] ne $want} {
                        lappend loose [$iterm getName]
                    }
                }
            }
        }
        set count [llength [$block getInsts]]
        result [expr {$macros == 14}] macros "$macros SRAM and register-file macros of $count instances"
        if {$supply_pins} {
            result [expr {$physical > 0 && [llength $loose] == 0}] supply \
                "$physical taps, decaps and fillers kept, supply pins off VDD or VSS: [names $loose]"
        } else {
            result [expr {$physical == 0}] supply "$physical taps, decaps or fillers, no supply pins"
        }
        finish
    }

    spef {
        # SPEF of each corner on the logic netlist
        set corners {SS TT FF}
        define_corners {*}$corners
        foreach corner $corners {
            read_kit_liberty $corner $corner
        }
        if {![read_netlist $out_dir/baikal_rpb.v]} {
            finish
        }
        # The annotation report also lists driver pins that drive nothing,
        # the clock trees' dummy loads (no net) and the unused SRAM read-data
        # bits (a net with no load). Those carry no wire and are counted apart.
        # Any driver with a load and no parasitics fails.
        foreach corner $corners {
            set spef [expr {[info exists ::env(HANDOFF_SPEF_$corner)] ? $::env(HANDOFF_SPEF_$corner) : "$out_dir/baikal_rpb_$corner.spef"}]
            set messages [quiet {read_spef -corner $corner $spef}]
            result [expr {[llength $messages] == 0}] read/$corner "[file tail $spef], [tally $messages]"

            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set report [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
                || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
                puts $report
                result 0 annotation/$corner "report_parasitic_annotation could not be parsed"
                continue
            }
            set netless 0
            set loadless 0
            set missing {}
            foreach line [split $report \n] {
                if {![regexp {^\s+(\S+)$} $line -> name]} {
                    continue
                }
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    lappend missing $name
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net in {"" NULL}} {
                    incr netless
                } elseif {[llength [get_pins -quiet -of_objects $net]] == 1
                          && [llength [get_ports -quiet -of_objects $net]] == 0} {
                    incr loadless
                } else {
                    lappend missing $name
                }
            }
            set unconnected [expr {$netless + $loadless}]
            result [expr {$unconnected == $unannotated && $partial == 0}] annotation/$corner \
                "$partial partly annotated, [llength $missing] drivers with a load and no parasitics: [names $missing]"
            puts "NOTE annotation/$corner: $unconnected driver pins drive no load, $netless of them with no net"
        }
        finish
    }

    default {
        error "handoff_check: no view $check"
    }
}
