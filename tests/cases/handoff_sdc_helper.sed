# The sign-off helper sourced again after the loads
/^set_load /a\
source /opt/signoff/sdc.tcl
