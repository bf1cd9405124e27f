# Hand-off parasitics and timing model at one corner (HANDOFF_CORNER)

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)

source $platform_dir/liberty_suppressions.tcl

# Liberty of this corner alone
# With SS and FF loaded together, write_timing_model gives the FF model about
# the SS clock-to-output, which would hide hold at the top level. The SRAMs
# have a typical view only, so it is read at every corner. A library that
# the kit also links under another date is read once.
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

# Parasitics
# The kit's rules hold a single model, so the three SPEFs carry the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/baikal_rpb_$corner.spef
read_spef $out_dir/baikal_rpb_$corner.spef

# Constraints
# The port budgets count from the mean clock arrival, which needs the
# propagated trees, and any warning while reading stops the run.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $messages]} {
    error "handoff: warnings while reading $::env(HANDOFF_SDC)"
}

# Timing model
write_timing_model -library_name baikal_rpb_$corner -cell_name baikal_rpb $out_dir/baikal_rpb_$corner.lib
