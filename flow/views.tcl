# Hand-off views of the final database: LEF abstract and netlists
set out $::env(BUILD)
set views $out/views
set work $out/views_work
file mkdir $views $work
read_db $out/closed.odb
source flow/libraries.tcl

# Abstract. Its obstructions are the bounding box of each occupied layer's
# shapes, pins included, so flow/views_lef.py redraws them.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# Logical netlist for simulation and timing, without supplies and without
# the physical-only cells (taps, decaps and fillers)
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
set physical_only [lsort -unique $physical_only]
puts "views: physical-only masters $physical_only"
write_verilog -remove_cells $physical_only $views/mdet.v

# Physical netlist for LVS, with every cell and the supply pins
write_verilog -include_pwr_gnd $views/mdet_pg.v
