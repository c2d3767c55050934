s/^module visor_reset_sync #/module visor_reset_sync_unreset #/
s/ or negedge rst_in_n//
s/if (!rst_in_n) begin/if (1'b0) begin/
s/^module visor_clock_mux (/module visor_lane_clock_mux (/
s/^  visor_reset_sync u_rst_a (/  visor_reset_sync_unreset u_rst_a (/
s/^  visor_clock_mux u_clock_mux (/  visor_lane_clock_mux u_clock_mux (/
