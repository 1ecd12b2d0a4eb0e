# Simulator and timer of the project's own checks

CHECK_THREADS ?= 4

# Four-state simulation, compiled and run in one call, with the cells' timing left out
CHECK_SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top}

# One timer session a mode and corner, each on one thread, as the checks run four side by side
CHECK_TIME = laypnr -threads 1 -exit {script}
CHECK_TIMER_JOBS = $(CHECK_THREADS)
