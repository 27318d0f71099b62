# 130 MHz GRADE, FUNCTIONAL MODE
# The functional constraints with the core period of the 130 MHz grade. Every port budget that is given in ns stays as it is; the scan ports' budget and the crossings' bounds follow the period.
set core_period 7.692
source [file join [file dirname [info script]] func.sdc]
