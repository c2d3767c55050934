# Top constraints for its timing views

# Every clock that reaches the top's registers, the lanes and the macros
create_clock -name LCLKA -period 1000 [get_ports lclka]
create_clock -name LCLKB -period 1333.3 [get_ports lclkb]
create_clock -name FCLK -period 1000 [get_ports fclk]
create_clock -name SCLK -period 5000 [get_ports sclk]

# The line clocks and FCLK never meet in a timed path, so the views carry no arcs between them.
set_clock_groups -asynchronous -group {LCLKA LCLKB} -group FCLK -group SCLK

# mode_sel, test_mode and scan_en are left free, so the views carry arcs to every clock pin and the chip
# picks one clock per mode by case analysis. Drivers, loads, port delays and derates are left to the chip,
# which would otherwise count them twice.
