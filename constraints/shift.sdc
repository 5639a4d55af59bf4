# CLOCKS
# Both clock ports take the tester's scan clock in shift mode. The two are driven in phase,
# and no chain mixes them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hq_clk -period 10000 [get_ports hq_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk hq_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hq_clk}]

# SCAN ENABLE
# scan_en is 1 throughout shift mode. OpenSTA passes no clock edge through an ICG whose SE
# pin is held at 1, so holding the port would leave every gated register untimed. The scan
# flops' SE pins that scan_en drives are held instead, and the port stays free on the clock
# gates.
set scan_enables {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SE" && [string match SDF* [get_property $cell ref_name]]} {
        lappend scan_enables $pin
    }
}
if {[llength $scan_enables]} {
    set_case_analysis 1 [get_pins $scan_enables]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hq_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n hq_rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {treq_ready trsp_valid trsp_tag[*] trsp_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {hq_valid hq_data[*] cpl_ready}]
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
# The tester drives and samples every pin 3 ns from the clock.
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

# Transport request and response, and scan enable
set_port_budget clk {scan_en treq_ready trsp_valid trsp_tag[*] trsp_data[*]} 3000 {treq_valid treq_data[*] trsp_credit} 3000

# Host queue and completions
set_port_budget hq_clk {hq_valid hq_data[*] cpl_ready} 3000 {hq_ready cpl_valid cpl_data[*]} 3000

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

foreach port [get_ports {scan_in[*]}] {
    set_port_budget [chain_clock $port] [get_full_name $port] 3000 {} 0
}
foreach port [get_ports {scan_out[*]}] {
    set_port_budget [chain_clock $port] {} 0 [get_full_name $port] 3000
}

# RESETS
# rst_n and hq_rst_n stay asynchronous in shift mode. The first stage of each synchronizer
# still times its D pin while it shifts, so the pin keeps a bound of one shift period,
# whatever the clock latency, and loses its hold check.
set_port_budget clk {rst_n} 3000 {} 0
set_port_budget hq_clk {hq_rst_n} 3000 {} 0

# rst_n is asynchronous: bound it by one shift period, whatever the clock latency.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so its hold check has no meaning.
set_false_path -hold -from [get_ports rst_n]

# hq_rst_n is asynchronous: bound it by one shift period, whatever the clock latency.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hq_rst_n]
# hq_rst_n is asynchronous, so its hold check has no meaning.
set_false_path -hold -from [get_ports hq_rst_n]

# CLOCK CROSSINGS
# OpenSTA keeps timing the D pins while scan_en selects SI, so the functional crossings
# between the two clock trees stay visible in shift mode. They carry no shift data: bound
# them by one shift period and drop their hold checks, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hq_clk]
# No shift data crosses from clk to hq_clk, so this hold check has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hq_clk]
# Same bound from the host side to the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hq_clk] -to [get_clocks clk]
# No shift data crosses from hq_clk to clk, so this hold check has no meaning.
set_false_path -hold -from [get_clocks hq_clk] -to [get_clocks clk]
