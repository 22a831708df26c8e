# Tess tile, functional mode

# Core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off
# scan_en is 0 in functional mode, which selects D on every scan flop and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/tess_common.sdc

set core [at_mean_arrival clk]

# Broadcast inputs
# The top's broadcast and lane registers take 450 ps to reach the tile pins across the array. Their hold comes from
# at least 20 ps of clock-to-output.
set_input_delay {*}$core -max 450 [get_ports {in_valid in_triangle[*] in_table[*] rst_n}]
set_input_delay {*}$core -min 20 [get_ports {in_valid in_triangle[*] in_table[*] rst_n}]

# Record outputs
# The staging SRAM needs 400 ps: 55 ps of derated setup, 50 ps for its early clock tap, and the wire over the
# south-row tile. For hold it needs 63 ps (55 ps derated hold, 8 ps uncertainty) less its 50 ps early tap, so 13 ps
# after the edge. With 10 ps of tap tolerance and 5 ps for flat timing, the pin must hold 28 ps. The tile's own 8 ps
# hold uncertainty gives part of that, which leaves a minimum output delay of -20 ps.
set_output_delay {*}$core -max 400 [get_ports {out_valid out_record[*]}]
set_output_delay {*}$core -min -20 [get_ports {out_valid out_record[*]}]

# Scan ports
# Scan chains run from and to neighbouring top flops, so 20% of the period is left outside.
set_input_delay {*}$core -max 188 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 188 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
