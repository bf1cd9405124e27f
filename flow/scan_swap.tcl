# Scan flops in place of plain flops, synchronizer stages excepted

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/2_5_pdn.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer instances
# The netlist keeps every sync_cell and reset_sync as a module of its own,
# named after the instance path (sync_cell$baikal_rpb.u_fifo0.u_wsync). Their
# flops are the ones under those paths, with / or . between levels.
proc normalize {name} {
    return [string map {/ . \\ {}} $name]
}
set synchronizers {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\?([A-Za-z_]+)\$baikal_rpb\.(\S+)} $line -> module path]} {
        if {$module in $synchronizer_modules} {
            lappend synchronizers "[normalize $path]."
        }
    }
}
close $netlist
if {![llength $synchronizers]} {
    error "scan: no sync_cell or reset_sync module in the netlist"
}
proc in_synchronizer {name} {
    global synchronizers
    set name [normalize $name]
    foreach prefix $synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Swap
# scan_replace fails on this kit, so each flop is rebuilt as the scan flop of
# the same drive and edge. SE goes to scan_en. SI is tied to VSS until the
# chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set ground [$block findNet VSS]
set swapped 0
set kept 0
array set by_master {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
            error "scan: [$inst getName] is a $master_name, which has no scan twin here"
        }
        continue
    }
    set name [$inst getName]
    if {[in_synchronizer $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $ground
    incr swapped
    incr by_master([$scan_master getName])
}
global_connect

puts "Scan: $swapped flops swapped, $kept synchronizer flops kept"
foreach master [lsort [array names by_master]] {
    puts [format "Scan: %7d %s" $by_master($master) $master]
}

write_db $results_dir/2_6_scan.odb
