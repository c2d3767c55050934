# Top clock mux with an AND gate in place of each clock gate
/\\u_clock_mux\.u_gate_[ab]\.u_icg  (/,/;/{
s/^ ICGx2_ASAP7_75t_R / AND2x2_ASAP7_75t_R /
s/\.ENA(/.A(/
s/\.CLK(/.B(/
s/\.GCLK(/.Y(/
/\.SE(/d
}
