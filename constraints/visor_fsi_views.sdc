# Top constraints for its timing views

# Every clock that reaches the top's registers, the lanes and the macros
create_clock -name LCLKA -period 1000 [get_ports lclka]
create_clock -name LCLKB -period 1333.3 [get_ports lclkb]
create_clock -name FCLK -period 1000 [get_ports fclk]
create_clock -name SCLK -period 5000 [get_ports sclk]

# The line clocks and FCLK never meet in a timed path, so the views carry no arcs between them.
set_clock_groups -asynchronous -group {LCLKA LCLKB} -group FCLK -group SCLK

# mode_sel, test_mode and scan_en are left free, so the views carry arcs to every clock pin and the chip
# picks one clock per mode by case analysis. Drivers, loads and port delays are left to the chip, which
# would otherwise count them twice.

# On-chip variation
# The timing model folds these into its setup and hold arcs, which the chip cannot derate from outside. It
# writes the clock-to-output and clock tree arcs without them, so the chip derates those as its own cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have only a typical view, so their own delays carry a wider derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.9 $memories
set_timing_derate -cell_delay -late 1.1 $memories
