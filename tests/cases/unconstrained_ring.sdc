# ring_clk has no clock, so its registers and the ring ports are not timed.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
