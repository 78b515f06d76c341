set clock_period 2.0
source shared.sdc
