# Libraries, corners, wire models and constraints for the stages after synthesis

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set results_dir $build_dir/results
set project_dir $::env(PROJECT_ROOT)
set_thread_count $::env(NUM_CORES)

source $platform_dir/liberty_suppressions.tcl

# Liberty by corner
# The SRAMs ship one typical view, so both corners load it and the SDC
# derates it. RVT is loaded for the Vt stage alone (dont_use_cells keeps it
# out of the other stages). The kit links its RVT FF SIMPLE library under a
# second date, and a link to a file that is read anyway is skipped.
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]]
        foreach lib $libs {
            if {[file type $lib] eq "link"
                && [file join [file dirname $lib] [file readlink $lib]] in $libs} {
                continue
            }
            read_liberty -corner $corner $lib
        }
    }
    foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
}

# Clock wire model
# Clock nets route on M4 to M7. Against sign-off's extraction of route-9,
# the M5 figures read every core_clk group 17 to 31 ps late at SS, with
# trunk capacitance 40% high and trunk resistance right. With this
# capacitance each group's mean came within 5.2 ps at SS (runs/closure.rst).
proc set_clock_wire_rc {} {
    set_wire_rc -clock -resistance 0.0193 -capacitance 0.130
}

# Wire models and the functional constraints, once the design is loaded
proc read_constraints {} {
    global platform_dir project_dir
    source $platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the grid
    # analysis. These are the extraction rules' figures.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # The port budgets count from the register nearest its clock's mean
    # arrival, which the SDC picks while it is read. Picked without wire
    # parasitics, that register lay up to 190 ps from the mean once they
    # were estimated (route-6), so once the trees exist the wires are
    # estimated first, as sign-off reads its SPEF first.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_clock_wire_rc
        estimate_parasitics -placement
    }

    # A name that matches nothing is only a warning in the timer, so any
    # warning while the SDC is read stops the stage.
    utl::teeStringBegin
    read_sdc $project_dir/constraints/func.sdc
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING STA-\d+} $messages]} {
        error "constraints: warnings while reading func.sdc"
    }
}

# Cell padding for detailed placement, called by every stage that legalizes
proc set_cell_padding {} {
    global cell_pad_detail cell_pad_wide wide_pin_masters
    set_placement_padding -global -left $cell_pad_detail -right $cell_pad_detail
    set masters {}
    foreach pattern $wide_pin_masters {
        foreach master [[ord::get_db] getLibs] {
            foreach cell [$master getMasters] {
                if {[string match $pattern [$cell getName]]} {
                    lappend masters [$cell getName]
                }
            }
        }
    }
    set_placement_padding -masters $masters -left $cell_pad_wide -right $cell_pad_wide
}

# Unconstrained endpoints, missing port delays, unclocked registers, loops
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        error "constraints: check_setup is not clean"
    }
}

# Setup slack by clock at the slow corner, and the worst path of each
proc write_timing_report {stage} {
    global build_dir
    set file $build_dir/reports/$stage.rpt
    set report [open $file w]
    puts $report "$stage"
    puts $report [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
    foreach clock [concat core_clk pclk0 pclk1 pclk2 pclk3] {
        set worst 1e30
        set total 0.0
        set failing 0
        foreach pin [all_registers -clock $clock -data_pins] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack > 1e29} {
                continue
            }
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $report [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
        puts [format "Timing %s: %-10s WNS %8.1f ps, TNS %10.1f ps, %d failing" $stage $clock $worst $total $failing]
    }
    close $report
    report_design_area >> $file
    foreach clock [concat core_clk pclk0 pclk1 pclk2 pclk3] {
        report_checks -path_delay max -path_group $clock -group_path_count 1 \
            -fields {fanout cap slew} -digits 1 >> $file
    }
}
