# Simulator of the project's own checks

# Four-state, zero-delay runs of the kit's cell models: specify blocks and timing checks are off.
CHECK_SIM_THREADS = 4
CHECK_SIM = poppy sim -nospecify --threads $(CHECK_SIM_THREADS) --top {top} -f {arguments}
