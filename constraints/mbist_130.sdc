# 130 MHz GRADE, MEMORY BIST MODE
# The memory BIST constraints, which are the functional ones, with the core period of the 130 MHz grade.
set core_period 7.692
source [file join [file dirname [info script]] mbist.sdc]
