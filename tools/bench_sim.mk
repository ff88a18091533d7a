# Simulator commands of the testbench runs
# tb/bench.mk includes this file and names no simulator itself.

BENCH_SIM ?= poppy
BENCH_THREADS ?= 1

# One run: file list, further top modules, plusargs
bench_run = $(BENCH_SIM) sim -f $(1) --top leq_tb $(foreach top,$(2),--top $(top)) --seed 1 \
	--threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $(3)
