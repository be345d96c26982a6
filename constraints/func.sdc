# Functional mode of the descriptor prefetch engine, in ps and fF

# clocks
# The 1.1 GHz grade sets core_period before it reads this file.
if {![info exists ::core_period]} {
  set ::core_period 1000
}
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan test is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# Sign-off and synthesis hold scan_en at 0. The layout flow sets SCAN_ENABLE_FREE=1 to leave it
# free, so that this one file also times the shift paths for hold repair and the clock gates keep
# a live clock, which OpenSTA stops when a test enable is held at 1.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  # the chains capture, never shift, in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl

# The layout flow sets PORT_HOLD_MARGIN for its hold repair. The mean arrival that the budgets
# count from moves by about 8 ps between global-route estimates and extracted wires, and an input
# port path has no launch register on the tree to move with it.
set ::port_hold_margin 0
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
}

proc port_budget {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min [expr {-$::port_hold_margin}] [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# doorbell
port_budget clk 450 {db_valid db_data*} {db_ready}

# completions
port_budget clk 400 {cpl_valid cpl_tag* cpl_beat* cpl_last cpl_error cpl_data*} {cpl_ready}

# read and translation requests
port_budget clk 400 {req_ready} {req_valid req_kind req_tag* req_addr* req_count*}

# invalidation completions
port_budget clk 400 {invc_ready} {invc_valid invc_itag*}

# translation completions and invalidate requests
port_budget clk 400 {ats_valid ats_kind ats_tag* ats_addr* ats_size ats_read ats_write} {ats_ready}

# descriptors and flush
port_budget clk 400 {desc_ready desc_flush_ready} {desc_valid desc_data* desc_flush_valid}

# register ring
port_budget ring_clk 1600 {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}

# scan chains, 0 to 14 on the core clock and 15 on the ring clock
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
port_budget clk 400 $chain_inputs $chain_outputs
port_budget ring_clk 1600 {scan_in[15]} {scan_out[15]}

# test controls
# Both pins fan out to the two domains but are timed on the core clock alone. The bound on the
# crossings covers their ring-domain loads, which a second input clock would put out of reach.
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_side -min 0 [get_ports {test_mode scan_en}]

# resets
# Each reset pin is anchored at 0 to the clock of its synchronizer, only so that the layout tool
# counts its endpoint as constrained. The bounds below replace that timing.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
# rst_n reaches only the first stage of the core reset synchronizer. The bound of one core period
# keeps the pin's wire short, and any arrival within it is resolved by the synchronizer.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n: the pin is asynchronous and the synchronizer takes it in any cycle.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches only the first stage of the ring reset synchronizer, bounded to one ring period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n: the pin is asynchronous and the synchronizer takes it in any cycle.
set_false_path -hold -from [get_ports ring_rst_n]

# ring bridge
# The bridge crosses by a four-phase handshake in each direction, and its words stay stable until
# the far side has synchronized the level that announces them. One core period bounds every wire
# between the domains, well inside the two synchronizer stages that the words wait for.
# Core to ring: the response words and the acknowledge, engaged and busy levels.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: the request words and the request level.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check into the ring domain: every word is held until the ring side has synchronized it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check into the core domain, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
