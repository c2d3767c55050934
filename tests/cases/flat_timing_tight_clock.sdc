# Flat constraints of mode A with a tightened line clock

source constraints/visor_flat_func_a.sdc

# Redefine LCLKA at 600 ps, which no lane path meets, so the flat run must report negative setup slack.
create_clock -name LCLKA -period 600 [get_ports lclka]
