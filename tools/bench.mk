# Four-state bench runs under the simulator's name
# tb/bench.mk defines bench-sim with $(SIMULATE) from tools.mk.

.PHONY: bench-poppy

bench-poppy: bench-sim
