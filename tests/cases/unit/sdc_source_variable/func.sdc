set clock_period 2.0
set constraints [file dirname [info script]]
source $constraints/shared.sdc
