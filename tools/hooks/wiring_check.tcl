# Opens and dangling wires, with laypnr's own check. Sets wiring_faults.
set wiring_faults [check_wiring -verbose]
