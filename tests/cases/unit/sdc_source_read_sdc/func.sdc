set clock_period 2.0
read_sdc [file join [file dirname [info script]] shared.sdc]
