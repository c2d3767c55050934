# Top lock-up latch held closed
/ scan_lockup_19_0 (/,/;/s/\.CLK([^)]*)/.CLK(1'b1)/
