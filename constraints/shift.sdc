# Scan shift mode of the descriptor prefetch engine, both clocks at 100 MHz, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan test bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# Every port has 40% of the shift period, from the mean clock arrival of its domain.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# core ports and chains 0 to 14
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
port_budget clk 4000 \
  [concat {db_valid db_data* cpl_valid cpl_tag* cpl_beat* cpl_last cpl_error cpl_data*} \
     {req_ready invc_ready ats_valid ats_kind ats_tag* ats_addr* ats_size ats_read ats_write} \
     {desc_ready desc_flush_ready} $chain_inputs] \
  [concat {db_ready cpl_ready req_valid req_kind req_tag* req_addr* req_count*} \
     {invc_valid invc_itag* ats_ready desc_valid desc_data* desc_flush_valid} $chain_outputs]

# register ring and chain 15
port_budget ring_clk 4000 {ring_in_valid ring_in_data* scan_in[15]} \
  {ring_out_valid ring_out_data* scan_out[15]}

# test controls
# Both pins fan out to the two domains but are timed on the core clock alone. The bound on the
# crossings covers their ring-domain loads, which a second input clock would put out of reach.
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_side -min 0 [get_ports {test_mode scan_en}]

# resets
# Each reset pin is anchored at 0 to the clock of its domain, only so that the layout tool counts
# its endpoints as constrained. The bounds below replace that timing.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
# With the synchronizers bypassed, rst_n drives the core reset directly, and through it the
# readies of the core ports. The bound is the period less the tester's 40%, so a path to an output
# keeps the 20% that a clocked feed-through would have.
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n: the tester holds it steady through the whole shift.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n drives the ring reset directly, with the same bound as rst_n.
set_max_delay 6000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n: the tester holds it steady through the whole shift.
set_false_path -hold -from [get_ports ring_rst_n]

# ring bridge
# The functional crossings keep the bound of the functional mode, although the shift selects the
# scan inputs of their flops. One core period bounds every wire between the domains.
# Core to ring: the response words and the acknowledge, engaged and busy levels.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: the request words and the request level.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check into the ring domain: every word is held until the ring side has synchronized it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check into the core domain, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
