name,figure,value
baikal_rpb,bench_cut_through_ps,7773
baikal_rpb,bench_cycles,14154
baikal_rpb,bench_port_beats_permille,1000
baikal_rpb,bench_rate272_permille,903
baikal_rpb,bench_write_cells_permille,1000
baikal_rpb,cell_area_um2,16754.8
baikal_rpb,core_area_um2,67081.8
baikal_rpb,die_area_um2,69438.4
baikal_rpb,excepted_endpoints,2180
baikal_rpb,exceptions,12
baikal_rpb,hold_slack_ns,0.001465
baikal_rpb,max_delays_ns,0.94
baikal_rpb,period_ns,0.941
baikal_rpb,power_mw,165.686
baikal_rpb,setup_slack_ns,0.000392
baikal_rpb,synth_cells,91259
baikal_rpb,timed_endpoints,95812
baikal_rpb,wire_length_um,1.21483e+06
