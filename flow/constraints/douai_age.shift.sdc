# douai_age, scan shift mode at 100 MHz (units: ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
for {set channel 0} {$channel < 4} {incr channel} {
    create_clock -name rx_clk$channel -period 10000 [get_ports "rx_clk\[$channel\]"]
}

# The tx clocks follow clk_core in shift as well.
for {set channel 0} {$channel < 4} {incr channel} {
    create_generated_clock -name tx_clk$channel -source [get_ports clk_core] -divide_by 1 [get_ports "tx_clk\[$channel\]"]
}

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common.sdc

# No credit code uses bits 5 to 3, so each partition ties them low and its timing view has no arc to them.
for {set channel 0} {$channel < 4} {incr channel} {
    for {set bit 3} {$bit <= 5} {incr bit} {
        set_case_analysis 0 [get_ports "rx_credit\[[expr {8 * $channel + $bit}]\]"]
    }
}

# Scan chains, half the shift period, each on its own clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival cfg_clk]
for {set chain 0} {$chain < 20} {incr chain} {
    set edge {}
    if {$chain == 19} {
        set outside $cfg_outside
    } elseif {$chain < 16 && $chain % 4 == 2} {
        set outside [at_mean_arrival rx_clk[expr {$chain / 4}]]
    } elseif {$chain < 16 && $chain % 4 == 3} {
        set outside $core_outside
        set edge -clock_fall
    } else {
        set outside $core_outside
    }
    set_input_delay {*}$outside {*}$edge -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside {*}$edge -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports keep loose budgets, so no output is left unconstrained while shifting.
set core_inputs [get_ports {tx_credit[*] lp_wr_valid lp_wr_last lp_wr_data[*] lp_rd_req_valid lp_rd_addr[*] lp_rd_ready}]
set core_outputs [get_ports {rx_credit[*] lp_wr_ready lp_rd_req_ready lp_rd_valid lp_rd_data[*]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
# The lanes leave from falling-edge flops and arrive on each channel's rx clock with
# their functional window, so the capture flops keep the same hold margin.
set_output_delay {*}$core_outside -clock_fall -max 5000 [get_ports {tx_lanes[*]}]
set_output_delay {*}$core_outside -clock_fall -min 0 [get_ports {tx_lanes[*]}]
for {set channel 0} {$channel < 4} {incr channel} {
    set low [expr {72 * $channel}]
    set lanes_in {}
    for {set bit $low} {$bit < $low + 72} {incr bit} {
        lappend lanes_in "rx_lanes\[$bit\]"
    }
    set rx_outside [at_mean_arrival rx_clk$channel]
    set_input_delay {*}$rx_outside -max 750 [get_ports $lanes_in]
    set_input_delay {*}$rx_outside -min 250 [get_ports $lanes_in]
}
set_input_delay {*}$cfg_outside -max 5000 [get_ports {rr_in_valid rr_in_data[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {rr_in_valid rr_in_data[*]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {rr_out_valid rr_out_data[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {rr_out_valid rr_out_data[*]}]

# The forwarded clocks are also outputs, with no budget of their own: the lanes are judged against them.
set_output_delay -clock clk_core 0 [get_ports {tx_clk[*]}]

# Asynchronous resets go only to two-flop synchronizers. The zero input delay gives the
# synchronizers' first stages a start point.
set reset_ports [get_ports {core_rst_n cfg_rst_n rx_rst_n[*]}]
set_input_delay -clock clk_core 0 [get_ports {core_rst_n rx_rst_n[*]}]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Configuration and status handshakes, bounded to the functional core period with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
