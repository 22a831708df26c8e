# Tess tile, scan shift mode

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift on
# scan_en is 1 in shift mode, which selects SI on every scan flop. The constant is set on the scan flops' SE pins and
# not on the port: with SE held at 1, the kit's clock gate turns off the arc that carries the clock's rising edge to
# GCLK, which would leave every register behind a gate unclocked. The gates' SE pins take scan_en as a timed input
# (Scan ports, below). A netlist without scan flops (before scan insertion) gets no constant.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "direction == input && name == SE"]
if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
}

source constraints/tess_common.sdc

set core [at_mean_arrival clk]

# Scan ports
# 20% of the shift period is left outside for the top's chain wiring.
set_input_delay {*}$core -max 1000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 20 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports
# These keep their functional budgets, so that no path is left unconstrained while shifting.
set_input_delay {*}$core -max 450 [get_ports {in_valid in_triangle[*] in_table[*] rst_n}]
set_input_delay {*}$core -min 20 [get_ports {in_valid in_triangle[*] in_table[*] rst_n}]
set_output_delay {*}$core -max 400 [get_ports {out_valid out_record[*]}]
set_output_delay {*}$core -min -20 [get_ports {out_valid out_record[*]}]
