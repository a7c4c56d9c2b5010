# ============================================================================
# amasya_cdef.sdc
# Timing constraints of the func and shift modes, in ps and fF
# ============================================================================

# MODE is func or shift. Sign-off sets it for each mode, the flow sets func.
if {![info exists MODE]} {
  set MODE $::env(MODE)
}
if {$MODE ni {func shift}} {
  error "MODE must be func or shift, not $MODE"
}

# ============================================================================
# Clocks
# ============================================================================

#                                func       shift
set core_period   [dict get {func 941  shift 5000} $MODE]
set fabric_period [dict get {func 2500 shift 5000} $MODE]

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ============================================================================
# Mode pins
# ============================================================================

# The flow sets flow_scan_free and leaves both pins free, so that the shift
# paths get hold repair too.
if {![info exists flow_scan_free]} {
  # Shift holds scan enable and test mode high, functional mode holds them low.
  set_case_analysis [dict get {func 0 shift 1} $MODE] [get_ports {scan_en test_mode}]
}

# ============================================================================
# Drive, load and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their cells carry a wider derate.
# The timer derates a setup or hold window as a check, not as a delay, and
# takes the late factor for setup and the early one for hold, so both check
# factors are 1.10 to widen the windows.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ============================================================================
# Ports, counted from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Every port gets 2 ns in shift.
proc port_budget {func_ps} {
  global MODE
  return [expr {$MODE eq "shift" ? 2000 : $func_ps}]
}

proc constrain_inputs {clock budget ports} {
  set_input_delay -max $budget {*}$clock $ports
  set_input_delay -min 0       {*}$clock $ports
}

proc constrain_outputs {clock budget ports} {
  set_output_delay -max $budget {*}$clock $ports
  set_output_delay -min 0       {*}$clock $ports
}

# ----------------------------------------------------------------------------
# Deblocked input, clk
# ----------------------------------------------------------------------------

constrain_inputs  $core_clock [port_budget 375] \
  [get_ports {dbk_tdata[*] dbk_tvalid dbk_tlast dbk_tuser[*]}]
constrain_outputs $core_clock [port_budget 375] [get_ports dbk_tready]

# ----------------------------------------------------------------------------
# Source input, clk
# ----------------------------------------------------------------------------

constrain_inputs  $core_clock [port_budget 470] \
  [get_ports {src_tdata[*] src_tvalid src_tlast src_tuser[*]}]
constrain_outputs $core_clock [port_budget 470] [get_ports src_tready]

# ----------------------------------------------------------------------------
# Statistics output, clk
# ----------------------------------------------------------------------------

constrain_inputs  $core_clock [port_budget 425] [get_ports stat_tready]
constrain_outputs $core_clock [port_budget 425] \
  [get_ports {stat_tdata[*] stat_tvalid stat_tlast stat_tuser}]

# ----------------------------------------------------------------------------
# AHB-Lite and fabric reset, hclk
# ----------------------------------------------------------------------------

# hresetn is a synchronous reset and is timed as data.
constrain_inputs  $fabric_clock [port_budget 1100] \
  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
              ahb_hready hresetn}]
constrain_outputs $fabric_clock [port_budget 1100] \
  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# ----------------------------------------------------------------------------
# Scan and test pins
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on hclk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
constrain_inputs  $core_clock   [port_budget 0] [get_ports $core_scan_in]
constrain_outputs $core_clock   [port_budget 0] [get_ports $core_scan_out]
constrain_inputs  $fabric_clock [port_budget 0] [get_ports {scan_in[15]}]
constrain_outputs $fabric_clock [port_budget 0] [get_ports {scan_out[15]}]

# The flow leaves scan_en and test_mode free and times them as data.
if {$MODE eq "shift" || [info exists flow_scan_free]} {
  constrain_inputs $core_clock [port_budget 0] [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Core reset, clk
# ----------------------------------------------------------------------------

# rst_n has no budget. The zero delay lets its paths start, and the exception
# below bounds them.
constrain_inputs $core_clock 0 [get_ports rst_n]

# ============================================================================
# Exceptions
# ============================================================================

# rst_n is asserted asynchronously and released through the reset
# synchronizer (in test mode it reaches the reset flops from the pin), so it
# is bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# See above: no hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]

if {$MODE eq "func"} {
  # The chain ports carry no data in functional mode and have no budget, so
  # they are bounded to one core period with no hold check.
  set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # See above: bound on the chain outputs in functional mode.
  set_max_delay 941 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # See above: no hold check on the chain inputs in functional mode.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # See above: no hold check on the chain outputs in functional mode.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# clk and hclk are asynchronous in both modes. Every crossing is a
# synchronizer or a handshake whose data is held, so each direction is
# bounded to one core period regardless of clock latency.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# See above: crossings from clk to hclk have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# See above: bound on crossings from hclk to clk.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# See above: crossings from hclk to clk have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
