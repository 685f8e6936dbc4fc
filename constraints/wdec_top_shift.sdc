# Top constraints, scan shift mode
# Times in ps, capacitance in fF.

# Clock clk
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode holds scan_en high, so every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets 40% of the 10 ns shift period.
source /opt/signoff/sdc.tcl

# Stream, output and test ports, clk
set outside [at_mean_arrival clk]
set clk_inputs [get_ports [concat {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] wb_ready} $clk_scan_in]]
set clk_outputs [get_ports [concat {s_axis_tready s_axis_credit wb_data[*] wb_addr[*] wb_valid} $clk_scan_out]]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# APB and test ports, pclk
set outside [at_mean_arrival pclk]
set pclk_inputs [concat [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}] $pclk_scan_in]
set pclk_outputs [concat [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}] $pclk_scan_out]
set_input_delay {*}$outside -max 4000 $pclk_inputs
set_input_delay {*}$outside -min 0 $pclk_inputs
set_output_delay {*}$outside -max 4000 $pclk_outputs
set_output_delay {*}$outside -min 0 $pclk_outputs

# Asynchronous resets
# rst_n and presetn assert at any time and are released through two-flop reset synchronizers,
# so they carry no input delay. Their wires are bounded to one clk period and their hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks stay asynchronous in shift mode. Each crossing is bounded as in functional mode and its
# hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
