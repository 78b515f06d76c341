set clock_period 2.0
eval source [file join [file dirname [info script]] shared.sdc]
