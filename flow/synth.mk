# Synthesis settings
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/synth_canonicalize.tcl
export SYNTH_SCRIPT = flow/synth.tcl

# Units keep their names for reports, floorplan queries and scan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and Yosys's own ABC pass map arithmetic slowly on ASAP7 at this size, so both
# are left out.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
