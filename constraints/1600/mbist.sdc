# 1.6 GHz grade, memory BIST mode

set sample_cycle 625
source [file join [file dirname [info script]] .. mbist.sdc]
