# Final report settings

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the M8 and M9 straps without it (PSM-0021). The
# values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A net that shares an instance's name makes the written netlist illegal
# Verilog, so such nets are renamed before the final database is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::info FLW 970 "Net $name renamed ${name}_net, since an instance has its name."
  }
}
