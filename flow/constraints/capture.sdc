# Scan capture mode
set mode capture
source [file join [file dirname [info script]] mimas_wdf.sdc]
