# Clock arrivals behind the port budgets of one delivered SDC at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)

source $platform_dir/liberty_suppressions.tcl

# Liberty of this corner alone
# The budgets count from the register nearest the mean arrival at every
# loaded corner, so each corner gets a session of its own, as in sign-off.
# A library that the kit also links under another date is read once.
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
read_db $::env(HANDOFF_DB)
read_spef $out_dir/baikal_rpb_$corner.spef

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $out_dir/$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $messages]} {
    error "handoff: warnings while reading $mode.sdc"
}

# Arrivals
set note [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    puts $note [format "%-5s %-3s %-9s %8.1f  %s" $mode $corner $name [mean_clock_arrival $name] [get_full_name $reference]]
}
close $note
