# Timing of the routed design on extracted wires at both corners
set out $::env(BUILD)
read_db $out/closed.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/timing_summary.tcl

# One set of extraction rules serves both corners, read for each so that
# neither corner takes the other's annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/route/final.spef
read_spef -corner slow $out/route/final.spef
read_spef -corner fast $out/route/final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
timing_summary $out/route final
tee -file $out/route/checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
