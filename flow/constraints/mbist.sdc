# MBIST mode
set mode mbist
source [file join [file dirname [info script]] mimas_wdf.sdc]
