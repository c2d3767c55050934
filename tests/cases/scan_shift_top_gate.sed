# Top deframer clock gate of channel 2 with its test enable tied low
/\\u_channel2\.u_deframer\.u_clock_gate\.u_icg  (/,/;/s/\.SE([^)]*)/.SE(1'b0)/
