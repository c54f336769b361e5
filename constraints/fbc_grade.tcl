# Speed grade
# The core clock period in ps: 680 for the base grade, or the grade's period from FBC_CORE_PERIOD (625 for
# fbc_1600). The crossing and reset bounds and the scan port budgets follow it; the pixel, compressed and ring
# budgets stay in ps, because the neighbours' wires and flops are no faster in the faster grade.
set core_period 680
if {[info exists ::env(FBC_CORE_PERIOD)]} {
  set core_period $::env(FBC_CORE_PERIOD)
}
