set clock_period 2.0
source [file join [file dirname [info script]] shared.sdc]
