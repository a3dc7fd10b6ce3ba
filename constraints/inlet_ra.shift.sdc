# Inlet-RA scan shift mode

# Core clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# APB clock, asynchronous to the core clock
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode holds every register in scan and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets deasserted while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

source constraints/inlet_ra.common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival clk_apb]

# Core clock ports, a quarter of the shift period
set core_inputs [get_ports {flt_valid flt_data[*] rep_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {flt_ready rep_valid rep_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 10.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# APB clock ports, a quarter of the shift period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_reference -max 10.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 10.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Test controls reach registers of both clocks.
set_input_delay {*}$core_reference -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$apb_reference -max 10.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports {scan_en test_mode}]
