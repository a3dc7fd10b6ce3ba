# Inlet-RA functional mode

# Core clock
create_clock -name clk_core -period 12.5 [get_ports clk_core]

# APB clock, asynchronous to the core clock
create_clock -name clk_apb -period 25.0 [get_ports clk_apb]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/inlet_ra.common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival clk_apb]

# Fault intake
set intake_inputs [get_ports {flt_valid flt_data[*]}]
set_input_delay {*}$core_reference -max 5.0 $intake_inputs
set_input_delay {*}$core_reference -min 0.0 $intake_inputs
set_output_delay {*}$core_reference -max 5.0 [get_ports flt_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports flt_ready]

# Repair output
set repair_outputs [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$core_reference -max 6.0 $repair_outputs
set_output_delay {*}$core_reference -min 0.0 $repair_outputs
set_input_delay {*}$core_reference -max 6.0 [get_ports rep_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports rep_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 10.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 10.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Scan chains, seven on the core clock and the last on the APB clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 3.125 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 3.125 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[7]}]

# Test controls reach registers of both clocks.
set_input_delay {*}$core_reference -max 3.125 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$apb_reference -max 6.25 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# Reset inputs
# Both resets are asserted asynchronously and released through a reset
# synchronizer, so their paths are bounded to one core period, not timed.
set reset_ports [get_ports {rst_core_n rst_apb_n}]
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set_input_delay {*}$core_reference -max 3.125 [get_ports rst_core_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_reference -max 6.25 [get_ports rst_apb_n]
set_input_delay {*}$apb_reference -min 0.0 [get_ports rst_apb_n]
