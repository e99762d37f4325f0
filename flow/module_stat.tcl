# MODULE STATISTICS
# The canonical RTL is mapped once more without flattening, as the flat run maps it, so
# that the cell count can be read module by module.
yosys -import
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
synth -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)

set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap {*}$liberty {*}$dont_use
opt
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$liberty {*}$dont_use -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_modules.txt stat {*}$liberty
