# Lane check gate held off

# Hold the check gate's enable low, as a wrong constraint would, so that the clock of every register
# behind it stops. Read after the lane's own constraints of mode A.
set_case_analysis 0 [get_pins {u_gate_check.u_icg/ENA}]
