# Tess top, scan shift mode

# Shift clocks
# Both clocks shift at 200 MHz with aligned edges and are timed together.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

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

# Derate the SRAMs
# fakeram7_64x256 has only a typical timing view, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Scan ports
# Chains 0 to 5 run on clk and chains 6 and 7 on axi_clk. 20% of the shift period is left outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set axi_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set axi_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 1000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
# scan_en reaches the clock gates and the tiles of both clocks; it is timed from clk, whose edges axi_clk's share.
set_input_delay {*}$core -max 1000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 1000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max 1000 $axi_scan_inputs
set_input_delay {*}$axi -min 0 $axi_scan_inputs
set_output_delay {*}$axi -max 1000 $axi_scan_outputs
set_output_delay {*}$axi -min 0 $axi_scan_outputs

# Functional ports
# These keep their functional budgets, so that no path is left unconstrained while shifting.
set patch_inputs [get_ports {patch_valid patch_data[*]}]
set_input_delay {*}$core -max 420 $patch_inputs
set_input_delay {*}$core -min 0 $patch_inputs
set_output_delay {*}$core -max 420 [get_ports patch_ready]
set_output_delay {*}$core -min 0 [get_ports patch_ready]

set wave_outputs [get_ports {wave_valid wave_data[*]}]
set_input_delay {*}$core -max 610 [get_ports wave_ready]
set_input_delay {*}$core -min 0 [get_ports wave_ready]
set_output_delay {*}$core -max 610 $wave_outputs
set_output_delay {*}$core -min 0 $wave_outputs

set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 750 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 750 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

set_input_delay {*}$axi -max 750 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]
