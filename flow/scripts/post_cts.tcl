# Constraints behind the clock tree: port budgets against the built tree, and the SRAM hold margin

set ::clock_tree_built 1
read_sdc $sdc_file

# The macros have only a typical view, so their inputs are repaired against a larger hold
# uncertainty than the SDC's. It stays in the layout scripts and never goes into the SDC.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
