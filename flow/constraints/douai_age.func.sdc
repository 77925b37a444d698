# douai_age, functional mode (units: ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
for {set channel 0} {$channel < 4} {incr channel} {
    create_clock -name rx_clk$channel -period 1000 [get_ports "rx_clk\[$channel\]"]
}

# Each tx_clk is clk_core forwarded from its partition's transmit branch.
for {set channel 0} {$channel < 4} {incr channel} {
    create_generated_clock -name tx_clk$channel -source [get_ports clk_core] -divide_by 1 [get_ports "tx_clk\[$channel\]"]
}

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

# The lane window compares each lane with the tx_clk edge that the same clk_core
# edge launched, so period jitter is common to both and only the 8 ps same-edge
# margin stays, on both sides.
set_clock_uncertainty -setup 8 [get_clocks {tx_clk*}]
set_clock_uncertainty -hold 8 [get_clocks {tx_clk*}]

# No credit code uses bits 5 to 3, so each partition ties them low and its timing view has no arc to them.
for {set channel 0} {$channel < 4} {incr channel} {
    for {set bit 3} {$bit <= 5} {incr bit} {
        set_case_analysis 0 [get_ports "rx_credit\[[expr {8 * $channel + $bit}]\]"]
    }
}

# Ring lanes per channel: receive centre-aligned on rx_clk at the pin, transmit on the falling edge of tx_clk.
# Multicycle 0 and -1 compare each transmit lane with the same falling edge, so the window is the lane skew.
for {set channel 0} {$channel < 4} {incr channel} {
    set low [expr {72 * $channel}]
    set high [expr {$low + 71}]
    set lanes_in {}
    set lanes_out {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend lanes_in "rx_lanes\[$bit\]"
        lappend lanes_out "tx_lanes\[$bit\]"
    }
    set_input_delay -clock rx_clk$channel -max 750 [get_ports $lanes_in]
    set_input_delay -clock rx_clk$channel -min 250 [get_ports $lanes_in]
    set_output_delay -clock tx_clk$channel -clock_fall -max -35 [get_ports $lanes_out]
    set_output_delay -clock tx_clk$channel -clock_fall -min 35 [get_ports $lanes_out]
    set_multicycle_path 0 -setup -to [get_ports $lanes_out]
    set_multicycle_path -1 -hold -to [get_ports $lanes_out]
}

# Credits and local port against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports {tx_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_credit[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {rx_credit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx_credit[*]}]

set local_inputs [get_ports {lp_wr_valid lp_wr_last lp_wr_data[*] lp_rd_req_valid lp_rd_addr[*] lp_rd_ready}]
set local_outputs [get_ports {lp_wr_ready lp_rd_req_ready lp_rd_valid lp_rd_data[*]}]
set_input_delay {*}$core_outside -max 400 $local_inputs
set_input_delay {*}$core_outside -min 0 $local_inputs
set_output_delay {*}$core_outside -max 400 $local_outputs
set_output_delay {*}$core_outside -min 0 $local_outputs

# Register ring on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set ring_inputs [get_ports {rr_in_valid rr_in_data[*]}]
set ring_outputs [get_ports {rr_out_valid rr_out_data[*]}]
set_input_delay {*}$cfg_outside -max 5000 $ring_inputs
set_input_delay {*}$cfg_outside -min 0 $ring_inputs
set_output_delay {*}$cfg_outside -max 5000 $ring_outputs
set_output_delay {*}$cfg_outside -min 0 $ring_outputs

# Scan ports keep a budget in this mode, so that no port is left unconstrained.
# Chains 2, 6, 10 and 14 start on each channel's rx_clk, and their inputs count
# from it as in shift mode: counted from clk_core's mean arrival, they ran into
# the shift mode's hold buffers for a chain head about 200 ps down the partition's
# rx_clk tree (-54 ps). The outputs count from clk_core's mean arrival (cfg_clk's
# for chain 19), since the top sees none of the partition's rx_clk insertion.
# Chains 3, 7, 11 and 15 start and end on falling-edge transmit flops.
for {set chain 0} {$chain < 20} {incr chain} {
    set edge {}
    set outside $core_outside
    set chain_clock $core_outside
    if {$chain == 19} {
        set outside $cfg_outside
        set chain_clock $cfg_outside
    } elseif {$chain < 16 && $chain % 4 == 2} {
        set chain_clock [at_mean_arrival rx_clk[expr {$chain / 4}]]
    } elseif {$chain < 16 && $chain % 4 == 3} {
        set edge -clock_fall
    }
    set_input_delay {*}$chain_clock {*}$edge -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside {*}$edge -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# The forwarded clocks are also outputs, with no budget of their own: the lanes are judged against them.
set_output_delay -clock clk_core 0 [get_ports {tx_clk[*]}]

# Asynchronous resets go only to two-flop synchronizers. The zero input delay gives the
# synchronizers' first stages a start point, and the bound keeps their wire short.
set reset_ports [get_ports {core_rst_n cfg_rst_n rx_rst_n[*]}]
set_input_delay -clock clk_core 0 [get_ports {core_rst_n rx_rst_n[*]}]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Configuration and status handshakes: held data qualified by a synchronized toggle, bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
