# Timing session of the hand-off SDC scripts on the delivered netlist and parasitics

set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(HANDOFF_THREADS)
source $platform_dir/liberty_suppressions.tcl
source $project_dir/flow/eco_common.tcl

# Liberty of one corner, kit LEF, logic netlist and that corner's SPEF
# Each corner has a session of its own, as in sign-off, because the helper
# picks the register nearest the mean at every loaded corner. The parasitics
# are read ahead of the SDC, as sign-off reads them. A library that the kit
# also links under another date is read once.
proc read_block {corner} {
    global out_dir platform_dir
    foreach vt {LVT RVT SLVT} {
        set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
        foreach lib $libs {
            if {[file type $lib] eq "link"
                && [file join [file dirname $lib] [file readlink $lib]] in $libs} {
                continue
            }
            read_liberty $lib
        }
    }
    foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
        fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
        read_lef $platform_dir/lef/$lef.lef
    }
    read_verilog $out_dir/baikal_rpb.v
    link_design baikal_rpb
    read_spef $out_dir/baikal_rpb_$corner.spef
}

# Clock gates in shift mode
# The gates' SE pins are held at 0 in shift, as the flow's shift reading
# does (flow/eco_common.tcl), so that the test clock passes every gate and
# the FIFO storage registers are clocked as under sign-off. Without that,
# their 13,008 endpoints go untimed and the mean arrival leaves them out.
proc hold_clock_gates {mode} {
    if {$mode ne "shift"} {
        return {}
    }
    return [open_clock_gates]
}

# The held gate pins warn once each (STA-1521) at the first timing update,
# because scan_en propagates 1 onto them. Those warnings are taken out of a
# report, and every other non-empty line is kept.
proc unexpected_lines {text gate_pins} {
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""
            || ([regexp {STA-1521} $line] && [gate_pin_message $line $gate_pins])} {
            continue
        }
        lappend found $line
    }
    return $found
}

# Reads an SDC and returns its warning and error lines
proc read_constraints {script gate_pins} {
    utl::teeStringBegin
    set code [catch {uplevel #0 $script} message]
    set log [utl::teeStringEnd]
    if {$code} {
        append log "\nERROR $message"
    }
    return [unexpected_lines [join [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log] \n] $gate_pins]
}
