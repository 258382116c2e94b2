# Synthesis of dbf for the ORFS flow (yosys -c)
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Kit cells and macros as black boxes
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design
read_slang --top $top {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Assertions are for simulation only.
chformal -remove
delete t:\$print t:\$check

# Coarse generic synthesis, the steps of synth without fsm and with register arrays mapped to
# flops word by word. The memory pass would widen words, renumber bit lanes and pull registers
# into read ports, and the flops would lose the RTL names by which the rtl proof pairs them.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory_collect
memory_map
opt_clean

# Fine generic synthesis
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check

# Flops keep their register names. This must come before any purge, which keeps only one name
# for each net and may pick the parent's.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Lists of barred cells
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set vt_dont_use {}
foreach cell $::env(SYNTH_VT_DONT_USE) {
  lappend vt_dont_use -dont_use $cell
}
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}

# Flops from the first Vt only
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

setundef -zero

# Logic mapping at the clock period. SLVT is kept out here so that only
# timing repair can spend it, against the share limit.
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
set abc_script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
abc -script $::env(SCRIPTS_DIR)/$abc_script {*}$lib_args {*}$dont_use {*}$vt_dont_use \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS) -constr $constraints

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -nohex -nodec $results/1_2_yosys.v
