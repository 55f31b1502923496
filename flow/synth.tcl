# REGISTER ARRAYS
# The memory passes of synth pack neighbouring elements of a register array into one wide word,
# and the stock script then names every bit of that word after its first element, so
# threshold_active_q[1][0] comes out as threshold_active_q[0][16]. The arrays are mapped to
# flip-flops before synth runs, so each flip-flop keeps its own element and bit. The stock size
# check on memories would see no memory after this, so it is run here first.
# yosys -import leaves existing commands alone, so the stock script calls this synth.
proc synth {args} {
    if {[lsearch -exact $args :fine] >= 0} {
        yosys memory_collect
        yosys json -o $::env(OBJECTS_DIR)/register_arrays.json
        puts [exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
            --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(OBJECTS_DIR)/register_arrays.json]
        yosys memory_map
    }
    yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
