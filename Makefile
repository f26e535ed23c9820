# Mundesley-IBW build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := ibw_part ibw_top
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include tools/gate.mk
include tools/checks.mk
include tools/rates.mk

.PHONY: help test unit bench early flow model docs signoff clean ci-flow ci-floorplan gate pictures cells rates \
  rates-selftest

help:
	@echo "make test      checks that CI runs: bench and lock at both levels, flow of both levels to GDS, early sign-off, floorplan and target checks, gate-level checks"
	@echo "make flow      synthesis, floorplan and placement of the partition, then the top"
	@echo "make model     protocol models (outside CI)"
	@echo "make rates     workload at four, three and two banks against line rate, 3/4 and 1/2 of it (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command (outside CI)"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff, read back"

# FUNCTION CHECKS
bench:
	-scripts/ci_step.sh bench-part signoff run signoff/ibw_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ibw_part.bench
	-scripts/ci_step.sh bench-top signoff run signoff/ibw_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ibw_top.bench
	-scripts/ci_step.sh latency python3 scripts/check_latency.py build/signoff/ibw_part.bench build/signoff/ibw_top.bench
	-scripts/ci_step.sh rates-selftest python3 scripts/check_rates.py --self-test
	scripts/ci_step.sh latency-selftest python3 scripts/check_latency.py --self-test

# RATES AT THREE AND TWO BANKS
# The workload at four, three and two banks per partition, held to line rate,
# 3/4 and 1/2 of it (outside CI).
rates: rates-runs
	python3 scripts/check_rates.py $(foreach banks,$(RATES_BANKS),$(banks)=$(RATES_BUILD)/banks$(banks))

rates-selftest:
	python3 scripts/check_rates.py --self-test

# UNIT BENCHES
unit:
	-scripts/ci_step.sh unit scripts/run_unit.sh
	scripts/ci_step.sh unit-faults scripts/run_unit.sh --faults

# LAYOUT THROUGH PLACEMENT
flow: place-part place-top

early:
	-scripts/ci_step.sh early-part signoff run signoff/ibw_part.toml -j $(SIGNOFF_JOBS) --early $(PART_PLACED_DEF) --out build/signoff/ibw_part.early
	scripts/ci_step.sh early-top signoff run signoff/ibw_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_PLACED_DEF) --out build/signoff/ibw_top.early

# FULL SIGN-OFF (outside CI)
# One level at a time, since a whole run of the top takes most of the memory.
ROUTED_CHECKS = PART_CHECK_DEF=$(PART_BUILD)/final/ibw_part.def TOP_CHECK_DEF=$(TOP_BUILD)/final/ibw_top.def \
  PART_CHECK_DB=$(PART_BUILD)/final/ibw_part.odb TOP_CHECK_DB=$(TOP_BUILD)/final/ibw_top.odb \
  CHECK_PARASITICS=extraction CHECK_CLOCK_TREE=1

signoff:
	$(MAKE) finish-top
	-signoff run signoff/ibw_part.toml -j $(SIGNOFF_JOBS) --out build/signoff/ibw_part
	-signoff run signoff/ibw_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/ibw_top
	-$(MAKE) -k check-slvt check-utilization check-pins check-clock flat-timing $(ROUTED_CHECKS)
	-$(MAKE) -k scan-shift-part scan-shift-top four-state-part four-state-top mbist-part mbist-top mbist-selftest \
	  eqcheck-part eqcheck-top

# GATE-LEVEL CHECKS
# Scan shift, four-state reset, memory BIST and equivalence on the last
# netlist that CI builds, and the self-tests of all four.
GATE_CI_NETLISTS = GATE_PART_NETLIST=$(PART_BUILD)/final/ibw_part.v GATE_TOP_NETLIST=$(TOP_BUILD)/final/ibw_top.v

gate:
	-scripts/ci_step.sh scan-shift $(MAKE) scan-shift-part scan-shift-top $(GATE_CI_NETLISTS)
	-scripts/ci_step.sh four-state $(MAKE) four-state-part four-state-top $(GATE_CI_NETLISTS)
	-scripts/ci_step.sh mbist $(MAKE) mbist-part mbist-top $(GATE_CI_NETLISTS)
	-scripts/ci_step.sh mbist-selftest $(MAKE) mbist-selftest $(GATE_CI_NETLISTS)
	-scripts/ci_step.sh eqcheck $(MAKE) eqcheck-part eqcheck-top $(GATE_CI_NETLISTS)
	-scripts/ci_step.sh gate-selftest $(MAKE) gate-selftest

# LAYOUT PICTURES
# The committed pictures in doc/images are drawn from the final DEFs here.
pictures:
	python3 flow/picture.py --def $(PART_BUILD)/final/ibw_part.def $(PLATFORM_LEFS) --split u_ingress \
	  --png doc/images/ibw_part_routed.png
	python3 flow/picture.py --def $(TOP_BUILD)/final/ibw_top.def $(PLATFORM_LEFS) --lef $(PART_LEF) --split u_writer \
	  --png doc/images/ibw_top_routed.png

# CELLS BY UNIT
# Reads the synthesized and final netlists of both levels and writes only
# to build/cells, so it can be pointed at another build with FLOW_BUILD.
CELLS_OUT := build/cells

cells:
	@mkdir -p $(CELLS_OUT)
	$(PYTHON) scripts/count_cells.py --units $(PART_NETLIST) > $(CELLS_OUT)/ibw_part_units.txt
	$(PYTHON) scripts/count_cells.py --units $(TOP_NETLIST) > $(CELLS_OUT)/ibw_top_units.txt
	$(PYTHON) scripts/count_cells.py --synthesized $(PART_NETLIST) $(PART_BUILD)/final/ibw_part.v > $(CELLS_OUT)/ibw_part_routed.txt
	$(PYTHON) scripts/count_cells.py --synthesized $(TOP_NETLIST) $(TOP_BUILD)/final/ibw_top.v > $(CELLS_OUT)/ibw_top_routed.txt
	@for file in $(CELLS_OUT)/*.txt; do echo "== $$file"; cat $$file; done

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# DOCUMENTS
docs:
	scripts/ci_step.sh docs bash -c 'for f in doc/*.rst tools/README.rst runs/*.rst; do python3 -m docutils --halt=warning "$$f" /dev/null || exit 1; done'

# Both levels are routed to GDS.
ci-flow:
	scripts/ci_step.sh flow-part $(MAKE) finish-part
	scripts/ci_step.sh flow-top $(MAKE) finish-top
	-scripts/ci_step.sh flow-slack python3 scripts/check_stage_slack.py --level ibw_part=$(PART_BUILD)/final/final_figures.txt \
	  --level ibw_top=$(TOP_BUILD)/final/final_figures.txt
	scripts/ci_step.sh flow-slack-selftest python3 scripts/check_stage_slack.py --self-test

ci-floorplan:
	-scripts/ci_step.sh floorplan $(MAKE) check-floorplan
	-scripts/ci_step.sh floorplan-selftest $(MAKE) check-floorplan-selftest
	-scripts/ci_step.sh place-selftest $(MAKE) check-place-selftest
	-scripts/ci_step.sh count-selftest $(PYTHON) scripts/count_cells.py --self-test
	scripts/ci_step.sh checks-selftest $(MAKE) checks-selftest

test:
	rm -f build/ci/results.txt
	-$(MAKE) -k docs unit bench ci-flow early ci-floorplan gate
	scripts/ci_step.sh --summary

clean:
	rm -rf build/*
