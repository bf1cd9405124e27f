# Flow settings that ask for 30 um bank channels, wider than the floorplan gives
source flow/settings.tcl
set min_channel 30.0
