# TAP mode
set mode tap
source [file join [file dirname [info script]] mimas_wdf.sdc]
