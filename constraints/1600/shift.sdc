# 1.6 GHz grade, scan shift mode

set sample_cycle 625
source [file join [file dirname [info script]] .. shift.sdc]
