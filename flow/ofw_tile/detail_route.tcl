# The router stays at 4 threads whatever NUM_CORES says, since other runs
# share the machine.
set_thread_count 4
