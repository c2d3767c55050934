# Lane search clock gate with its test enable tied low
/\\u_gate_search\.u_icg  (/,/;/s/\.SE([^)]*)/.SE(1'b0)/
