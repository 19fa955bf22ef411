# Malindi-MDET scan shift mode (ps, fF)

# Clocks from the tester
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is timed here like the other tester inputs, from the port to the
# SE pin of every scan flop and the test enable of every clock gate, so no
# case analysis holds it. None is needed for the shift function either: the
# flops' Liberty checks SI and D whatever SE is, and the timer passes the
# clock through a clock gate whatever its enables are.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM's Liberty has a typical view only, so its arcs carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The tester
# gives every port 1 ns against the clock of its interface or chain.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Core domain: equalizer, verdict and decisions, and chains 0 to 15
set core_inputs [get_ports {eq_data[*] eq_valid vd_tag[*] vd_pass vd_valid scan_en}]
set core_outputs [get_ports {dec_data[*] dec_valid dec_tag[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 1000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 1000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Fabric domain: AHB-Lite and chain 16
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[16]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[16]}]
set_input_delay {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Core reset in. The modem's reset controller drives rst_n with no relation
# to clk, and a synchronizer takes it in. The input delay, the tester's 1 ns,
# only gives the timer a start point: the path is bounded to one shift period
# instead of timed to an edge, and has no hold check.
set_input_delay -max 1000 -clock clk [get_ports rst_n]
set_input_delay -min 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric to core. The first stages of the request and reset-acknowledge
# synchronizers sample hclk data at any time. The held address, direction and
# write data (req_word, req_write and req_wdata, which synthesis names after
# the fac_* ports they drive) are taken only once the synchronized request has
# been seen, two core periods after they settle. Each path is bounded to one
# clk period and has no hold check.
set fabric_to_core [get_cells {
  u_regbank_core.u_request_sync.first_stage_reg
  u_regbank_core.u_reset_ack_sync.first_stage_reg
  u_regbank_core.fac_addr*_reg
  u_regbank_core.fac_write_reg
  u_regbank_core.fac_wdata*_reg
}]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks hclk] -to $fabric_to_core
set_false_path -hold -from [get_clocks hclk] -to $fabric_to_core

# Core to fabric. The first stages of the acknowledge and reset-flag
# synchronizers sample clk data at any time. The read data and error are
# held while the acknowledge is high and taken only once the fabric has seen
# it. Each path is bounded to one clk period and has no hold check. The
# exceptions start at the core's registers, not at the clock, so that
# scan_en, an input timed against clk, keeps its checks at these flops' SE
# pins.
set core_to_fabric [get_cells {
  u_regbank_fabric.u_ack_sync.first_stage_reg
  u_regbank_fabric.u_flag_sync.first_stage_reg
  u_regbank_fabric.hrdata*_reg
  u_regbank_fabric.hresp_reg
  u_regbank_fabric.hreadyout_reg
  u_regbank_fabric.state*_reg
}]
set core_registers [all_registers -clock clk]
set_max_delay -ignore_clock_latency 4000 -from $core_registers -to $core_to_fabric
set_false_path -hold -from $core_registers -to $core_to_fabric
