# Yosys mapping of the block: LVT cells only, flops without DFFHQx4
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Libraries
# Mapping sees the LVT cells and the SRAM views alone. SLVT stays in the
# database for timing repair, which swaps a cell only where a path fails.
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {![string match *_SLVT_* [file tail $lib]]} {
    lappend map_libs $lib
  }
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$map_libs

# Elaborated design from read_slang
read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Register arrays
# Arrays and case tables become flops and logic before any optimization. The
# memory passes would widen the words and pull registers into read ports, and
# the flops that come out of them would lose their RTL names.
memory_collect
memory_map
opt_clean

# Generic synthesis
# Adders get a Kogge-Stone carry tree, since the one-cycle 40-bit accumulators
# and the pivot recurrence are the longest loops of the block. State machines
# keep their RTL encoding and no register is merged into a table, so that every
# flop has its RTL partner.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -nofsm -nordff -run :fine -extra-map $kogge_stone
synth -top $top -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print

# Registers keep the name of the signal that they hold
yosys rename -wire -suffix _reg
opt -purge

# Flops
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN for the scan swap.
set flop_lib [lsearch -inline -glob $map_libs *_SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
set period $::env(ABC_CLOCK_PERIOD_IN_PS)
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
setundef -zero
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $period
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $results/1_2_yosys.v
