# Tess top, functional mode

# Core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# axi_clk is the core clock divided by two outside the block, so its rising edges meet every other rising edge of
# clk at the pins. Both clocks come from ports and are timed together.
create_clock -name axi_clk -period 1876 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Hold scan shift off
# scan_en is 0 in functional mode, which selects D on every scan flop and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/tess_common.sdc

# Derate the SRAMs
# fakeram7_64x256 has only a typical timing view, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Patch input
set patch_inputs [get_ports {patch_valid patch_data[*]}]
set_input_delay {*}$core -max 420 $patch_inputs
set_input_delay {*}$core -min 0 $patch_inputs
set_output_delay {*}$core -max 420 [get_ports patch_ready]
set_output_delay {*}$core -min 0 [get_ports patch_ready]

# Wave output link
set wave_outputs [get_ports {wave_valid wave_data[*]}]
set_input_delay {*}$core -max 610 [get_ports wave_ready]
set_input_delay {*}$core -min 0 [get_ports wave_ready]
set_output_delay {*}$core -max 610 $wave_outputs
set_output_delay {*}$core -min 0 $wave_outputs

# Core reset
# rst_n gates patch_ready and wave_valid after their port registers, so it shares the 300 ps that uncertainty and the
# 610 ps link budget leave. A third of it is given to the outside, the rest to the wire from the pin at the south
# centre to the gate.
set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 750 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 750 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI reset
# axi_rst_n gates the AXI ready and valid outputs after their registers and gets the slave's 750 ps, which leaves
# 348 ps of the AXI period for the gate.
set_input_delay {*}$axi -max 750 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# Scan ports
# Chains 0 to 5 run on clk and chains 6 and 7 on axi_clk. 20% of each clock's period is left outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set axi_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set axi_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 188 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 188 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max 375 $axi_scan_inputs
set_input_delay {*}$axi -min 0 $axi_scan_inputs
set_output_delay {*}$axi -max 375 $axi_scan_outputs
set_output_delay {*}$axi -min 0 $axi_scan_outputs
