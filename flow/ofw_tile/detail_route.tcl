# The router runs at 12 threads whatever NUM_CORES says: in a build the
# tile is routed before the block starts, with the machine to itself.
set_thread_count 12
