# Flow constraints, with scan_en and test_mode left free
set mode flow
source [file join [file dirname [info script]] mimas_wdf.sdc]
