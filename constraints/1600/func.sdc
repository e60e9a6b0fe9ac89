# 1.6 GHz grade, functional mode

set sample_cycle 625
source [file join [file dirname [info script]] .. func.sdc]
