# Lane constraints for its timing views

# Every clock that reaches the lane's registers, through its clock mux and scan mux
create_clock -name LCLKA -period 1000 [get_ports lclka]
create_clock -name LCLKB -period 1333.3 [get_ports lclkb]
create_clock -name SCLK -period 5000 [get_ports sclk]

# The mux selects, test_mode and scan_en are left free, so the views carry arcs to all three clock
# pins and the top picks one clock per mode by case analysis on the other pins. Drivers, loads and
# port delays are left to the top, which would otherwise count them twice.

# On-chip variation
# The timing model folds these into its setup and hold arcs, which the top cannot derate from outside. It
# writes the clock-to-output and clock tree arcs without them, so the top derates those as its own cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
