# Top constraints, functional mode
# Times in ps, capacitance in fF.

# Clock clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Functional mode holds scan_en low, which also holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports by clock
# The last scan chain holds the pclk flip-flops, the others the clk flip-flops.
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set pclk_scan_in [get_ports "scan_in\[$last_chain\]"]
set pclk_scan_out [get_ports "scan_out\[$last_chain\]"]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Stream input, clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 410 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*]}]
set_output_delay {*}$outside -max 410 [get_ports {s_axis_tready s_axis_credit}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready s_axis_credit}]

# Weight-buffer output, clk
set_input_delay {*}$outside -max 365 [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]
set_output_delay {*}$outside -max 365 [get_ports {wb_data[*] wb_addr[*] wb_valid}]
set_output_delay {*}$outside -min 0 [get_ports {wb_data[*] wb_addr[*] wb_valid}]

# Test, clk
set_input_delay {*}$outside -max 410 [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$outside -max 410 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]

# APB, pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Test, pclk
set_input_delay {*}$outside -max 4000 $pclk_scan_in
set_input_delay {*}$outside -min 0 $pclk_scan_in
set_output_delay {*}$outside -max 4000 $pclk_scan_out
set_output_delay {*}$outside -min 0 $pclk_scan_out

# Asynchronous resets
# rst_n and presetn assert at any time and are released through two-flop reset synchronizers,
# so they carry no input delay. Their wires are bounded to one clk period and their hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or is data held stable
# under a four-phase handshake, so each path is bounded to one clk period and its hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
