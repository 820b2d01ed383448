# runs of the sign-off bench with the slices built at other pull queue depths, which sign-off cannot do because
# its bench keeps every parameter at its default
BENCH_DEPTH_DIR ?= build/bench_depth
BENCH_DEPTHS ?= 16 40
BENCH_DEPTH_RUNS ?= workload latency drain

.PHONY: bench-depth

bench-depth:
	BENCH_DEPTH_JOBS=2 scripts/bench_depth.sh $(BENCH_DEPTH_DIR) "$(BENCH_DEPTHS)" "$(BENCH_DEPTH_RUNS)"

# the slice elaborated at depths outside the specification's range and at its ends, in every tool that reads
# the RTL
DEPTH_RANGE_DIR ?= build/depth_range

.PHONY: depth-range

depth-range:
	scripts/depth_range.sh $(DEPTH_RANGE_DIR)
