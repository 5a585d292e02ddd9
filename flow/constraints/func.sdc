# Functional mode
set mode func
source [file join [file dirname [info script]] mimas_wdf.sdc]
