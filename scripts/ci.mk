# what CI runs on every landing: functional sign-off of both levels with mutants and coverage, and the
# slice's flow through placement with the project's checks, beside each other
.PHONY: ci ci-function ci-flow ci-checks

ci:
	signoff lock
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-flow ci-checks

ci-function:
	signoff run signoff/rps_top.toml --only lock,design,bench,coverage,mutants --out build/so/ci_top_function
	signoff run signoff/rps_slice.toml --only lock,design,bench,coverage,mutants --out build/so/ci_slice_function

ci-flow:
	$(MAKE) --no-print-directory platform
	$(MAKE) --no-print-directory check-netlists
	$(MAKE) --no-print-directory slice-place
	signoff run signoff/rps_slice.toml --early build/rps_slice/3_place.odb
	$(MAKE) --no-print-directory check-floorplan LEVEL=rps_slice ODB=build/rps_slice/3_place.odb
	$(MAKE) --no-print-directory check-vt NETLIST=build/rps_slice/3_place.odb
	$(MAKE) --no-print-directory scan-shift LEVEL=rps_slice ODB=build/rps_slice/3_place.odb
	$(MAKE) --no-print-directory scan-shift-bad
	$(MAKE) --no-print-directory slice-early-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/rps_top.toml --early build/rps_top/1_synth.v
	$(MAKE) --no-print-directory top-bumps-check

ci-checks:
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory bench-depth
	$(MAKE) --no-print-directory depth-range
	$(MAKE) --no-print-directory check-bad-inputs
