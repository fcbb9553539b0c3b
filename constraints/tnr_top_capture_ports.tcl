# Ports that the tester drives and reads against SCLK in capture. The
# capture constraints and the layout's additions both take them from here.
set capture_reset_ports {rst_n trst_n}
set capture_input_ports {in_valid in_data[*] out_ready scan_in[*] tms tdi}
set capture_output_ports {out_valid out_data[*] out_sof out_prev_bad scan_out[*] scan_phase tdo}
