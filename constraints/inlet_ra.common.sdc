# Inlet-RA constraints shared by both modes

# Board environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so its delays get a wider derate.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The SRAM views ask for 0.04 ns at the address and mask pins, which no cell
# can drive. Those pins are held to the standard cells' own limit of 1.5 ns
# instead. The SRAM setup and hold times do not vary with slew in its view.
set_max_transition 1.5 [current_design]

# Crossings into the core clock
# Synchronizer first stages, and the configuration registers, which take a
# word held still while its request is high, are bounded to one core period.
set into_core [get_pins {
    u_apb_regs.u_req_sync.meta_reg/D
    u_apb_regs.u_sack_sync.meta_reg/D
    u_apb_regs.cfg_spare_rows[*]_reg/D
    u_apb_regs.cfg_spare_cols[*]_reg/D
}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_apb] -to $into_core
set_false_path -hold -from [get_clocks clk_apb] -to $into_core

# Crossings into the APB clock
# Synchronizer first stages, and the status registers, which take a snapshot
# held still while its request is high, are bounded to one core period.
set into_apb [get_pins {
    u_apb_regs.u_ack_sync.meta_reg/D
    u_apb_regs.u_alive_sync.meta_reg/D
    u_apb_regs.u_sreq_sync.meta_reg/D
    u_apb_regs.shadow_*_reg/D
}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to $into_apb
set_false_path -hold -from [get_clocks clk_core] -to $into_apb
