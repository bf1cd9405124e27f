# Bad input for the Vt swap stage (flow/eco_vt.tcl): BUFx2 in LVT paired
# with BUFx4 in SLVT, a wider cell with other pins. The twin check must
# print a FAIL twin line and stop before anything is swapped.
dict set vt_twins BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL
dict set vt_twins BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
