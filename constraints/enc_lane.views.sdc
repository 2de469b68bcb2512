# enc_lane timing views: the functional constraints without boundary drivers
set ::enc_views 1
source [file join [file dirname [file normalize [info script]]] enc_lane.func.sdc]
