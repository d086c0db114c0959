# ----------------------------------------------------------------------
# Makefile  Build, test and full-size runs
# ----------------------------------------------------------------------

PYTHON ?= python3
IMAGES := barrel endcap
SEEDS  := 1 2 3 4

.PHONY: synth-barrel synth-endcap all test test-python lint lint-top check-docs check-pins synth fit crossings pack pnr-full results clean

all: test

# Test command of the README
test: check-docs check-pins check-flow lint-top test-python

# The top-level cases run beside the other suites, which share no build
# folder with them; both must pass. The top-level cases lock each image's
# build, so they spread over their workers case by case. In the other
# suites the tests of one file share their compiled benches and stay on one
# worker, except for the files of SPREAD in tests/conftest.py.
TEST_WORKERS ?= 8
TOP_WORKERS  ?= 3

test-python:
	mkdir -p build
	$(PYTHON) -m pytest -q -n $(TOP_WORKERS) --dist load tests/top > build/pytest_top.log 2>&1 & top=$$!; \
	$(PYTHON) -m pytest -q -n $(TEST_WORKERS) --dist loadgroup tests --ignore=tests/top; rest=$$?; \
	wait $$top; top_status=$$?; \
	echo "== tests/top"; cat build/pytest_top.log; \
	test $$rest -eq 0 && test $$top_status -eq 0

check-docs:
	$(PYTHON) scripts/check_docs.py doc

check-pins:
	$(PYTHON) scripts/check_pins.py --verilog rtl/top/corrientes_top.v --module corrientes_top

# Lint of the whole design, both images
TOP_RTL = $(shell find rtl -name '*.v' ! -name pin_skeleton_top.v | sort)

lint-top:
	for image in 0 1; do \
	    verilator --lint-only -Wall -Wno-fatal -GIMAGE=$$image --top-module corrientes_top \
	        -DSYNTHESIS flow/lint_waivers.vlt $(TOP_RTL) sim/primitives/*.v \
	        > build/lint_$$image.log 2>&1 || { cat build/lint_$$image.log; exit 1; }; \
	    $(PYTHON) scripts/check_lint.py build/lint_$$image.log || exit 1; \
	done

# Full-chip synthesis and the fit check after packing (CI)
# flow/synth.sh skips an image whose inputs have the same content
synth: $(addprefix synth-,$(IMAGES))

synth-barrel:
	flow/synth.sh barrel

synth-endcap:
	flow/synth.sh endcap

fit: synth
	for image in $(IMAGES); do flow/fit.sh $$image || exit 1; done

# Every clock crossing of both synthesized images against the list
crossings: synth
	for image in $(IMAGES); do \
	    $(PYTHON) scripts/crossings.py build/synth/$$image/corrientes_top.json \
	        > build/synth/$$image/crossings.txt || { cat build/synth/$$image/crossings.txt; exit 1; }; \
	done

# Place, route and bitstream of one seed
pack: synth
	for image in $(IMAGES); do flow/pnr.sh $$image 1 & done; wait
	for image in $(IMAGES); do test -s build/pnr/$$image/seed1/corrientes_top.bit || exit 1; done

# Full-size runs, outside CI
pnr-full: synth
	for image in $(IMAGES); do for seed in $(SEEDS); do \
	    flow/pnr.sh $$image $$seed > build/pnr_$${image}_$$seed.out 2>&1 & \
	done; done; wait
	$(PYTHON) scripts/pnr_table.py build/pnr

# Every result from committed files
results: model pnr-full
	$(MAKE) -k ooc-all

clean:
	rm -rf build/*

-include mk/*.mk
