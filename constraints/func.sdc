# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hq_clk -period 2000 [get_ports hq_clk]

set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hq_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk hq_clk}]

# SCAN ENABLE
# The implementation flow leaves scan_en free (SCAN_ENABLE_FREE=1) so that shift paths
# get hold repair; everywhere else functional mode holds it low.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The hand-off timing models are written with VIEW_PORTS_UNDRIVEN=1, because the model
# writer counts each port's driving cell into that port's arcs and the top adds its own.
if {![info exists ::env(VIEW_PORTS_UNDRIVEN)] || !$::env(VIEW_PORTS_UNDRIVEN)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hq_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n hq_rst_n scan_en scan_in[*]}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {treq_ready trsp_valid trsp_tag[*] trsp_data[*]}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {hq_valid hq_data[*] cpl_ready}]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Each lookup of the mean arrival times the whole block once, so it is kept per clock.
# Port delays do not move clock arrivals, so the first answer stays right.
set ::port_mean_arrival [dict create]

proc set_port_budget {clock inputs input_max outputs output_max} {
    if {![dict exists $::port_mean_arrival $clock]} {
        dict set ::port_mean_arrival $clock [at_mean_arrival $clock]
    }
    set outside [dict get $::port_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $input_max [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output_max [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

# Transport request and response
set_port_budget clk {treq_ready trsp_valid trsp_tag[*] trsp_data[*]} 810 {treq_valid treq_data[*] trsp_credit} 810

# Host queue and completions
set_port_budget hq_clk {hq_valid hq_data[*] cpl_ready} 900 {hq_ready cpl_valid cpl_data[*]} 800

# Scan ports
# A chain belongs to the clock of the registers it links (clk if not yet stitched).
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        foreach clock [get_property $clock_pin clocks] {
            return [get_name $clock]
        }
    }
    return clk
}

# Scan ports carry no data in functional mode and have no budget there. Each is launched
# from its chain's clock with no delay and keeps its hold check, so the flow repairs the
# first and last link of every chain.
foreach port [get_ports {scan_in[*]}] {
    set clock [chain_clock $port]
    set_port_budget $clock [get_full_name $port] 0 {} 0
    # No functional data: bound the scan input by one period of its chain's clock.
    set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency -from $port
}
foreach port [get_ports {scan_out[*]}] {
    set clock [chain_clock $port]
    set_port_budget $clock {} 0 [get_full_name $port] 0
    # No functional data: bound the scan output by one period of its chain's clock.
    set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency -to $port
}

# scan_en only matters where the flow leaves it free: it then reaches every scan flop and
# clock gate through a buffer tree, which gets 30% of the core period.
set_port_budget clk {scan_en} 375 {} 0

# RESETS
# rst_n and hq_rst_n are asynchronous and reach only their two-flop synchronizers. Each is
# launched from its own clock with no delay, and the path to the first stage is bounded by
# one period of that clock instead of being timed to the capturing edge.
set_port_budget clk {rst_n} 0 {} 0
set_port_budget hq_clk {hq_rst_n} 0 {} 0

# rst_n is asynchronous: bound it by one core period, whatever the clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so its hold check has no meaning.
set_false_path -hold -from [get_ports rst_n]

# hq_rst_n is asynchronous: bound it by one host period, whatever the clock latency.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hq_rst_n]
# hq_rst_n is asynchronous, so its hold check has no meaning.
set_false_path -hold -from [get_ports hq_rst_n]

# CLOCK CROSSINGS
# clk and hq_clk are asynchronous. Every crossing goes through a synchronizer or is FIFO
# storage qualified by one, so bound each direction by the core period (a Gray pointer's
# bits then arrive within one period of either clock) and drop the hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hq_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hq_clk]
# Same bound from the host side to the core.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hq_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks hq_clk] -to [get_clocks clk]
