# Scan shift mode
set mode shift
source [file join [file dirname [info script]] mimas_wdf.sdc]
