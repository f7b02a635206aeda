# Flow settings with signals allowed up to M8
source flow/settings.tcl
set signal_layers M2-M8
