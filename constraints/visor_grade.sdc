# Speed grade: clock periods and port budgets of each grade, in ps

# The grade is the environment's VISOR_GRADE: sign-off sets it in each mode's variables and the build for
# each stage. One layout is closed at the 1,100 MHz grade and judged at both, so there is no default: a
# reader that does not name its grade stops here.
if {![info exists ::env(VISOR_GRADE)]} {
  error "constraints: VISOR_GRADE is not set (1000 or 1100)"
}
set grade $::env(VISOR_GRADE)
switch -- $grade {
  1000 {
    set lclka_period 1000
    set lclkb_period 1333.3
    set fclk_period 1000
  }
  1100 {
    set lclka_period 909
    set lclkb_period 1212
    set fclk_period 909
  }
  default {
    error "constraints: VISOR_GRADE is $grade, not 1000 or 1100"
  }
}

# Port budgets keep the share of the period that they have at 1,000 MHz, as the specification's front-end
# and FEC budgets do (400 ps of 1,000 and 364 of 909 in mode A), rounded up to a whole ps so that no budget
# falls below its share. Every path through a port then has at least as little time inside a level at
# 1,100 MHz as at 1,000 MHz, and so does its part outside.
set ::grade_scale [expr {$lclka_period / 1000.0}]
proc grade_budget {ps} {
  return [expr {int(ceil($ps * $::grade_scale - 1e-9))}]
}
