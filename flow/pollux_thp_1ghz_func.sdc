# Pollux-THP 1 GHz grade, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Mode
# Scan shift is off, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {out0_* out1_*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Ingress streams
set ingress_inputs [get_ports {in0_tdata* in0_tvalid in0_tlast in1_tdata* in1_tvalid in1_tlast}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {in0_tready in1_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {in0_tready in1_tready}]

# Tap link
set tap_inputs [get_ports {tap_data* tap_valid tap_last}]
set_input_delay {*}$core_outside -max 625 $tap_inputs
set_input_delay {*}$core_outside -min 0 $tap_inputs
set_output_delay {*}$core_outside -max 625 [get_ports tap_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tap_ready]

# Symbol outputs
set_output_delay {*}$core_outside -max 560 [get_ports {out0_* out1_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out0_* out1_*}]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan data, 30% of the core period
set_input_delay {*}$core_outside -max 300 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Both reset pins are asynchronous and reach only the first stage of their
# thp_reset_sync. Launch each from its own clock, so that the bound is timed,
# bound it to one period of that clock, and check no hold.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between reg_clk and core_clk
# Every crossing is a held level sampled by a two-stage thp_sync and taken
# only when two samples agree. Bound each direction to one core period, so a
# changing word is mixed in at most one sample and a Gray count moves one step
# at a time. Hold has no meaning between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
