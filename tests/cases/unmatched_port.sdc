create_clock -name core_clk -period 1000 [get_ports core_clk]

# in_frame is no port of xgtc_rx.
set_input_delay -clock core_clk -max 400 [get_ports in_frame]
