# TARGET CHECKS (laypnr for the timing sessions)
# The inputs default to the placed levels. For the routed ones, for example:
#   make check-clock flat-timing CHECK_PARASITICS=extraction CHECK_CLOCK_TREE=1 \
#     PART_CHECK_DB=build/flow/ibw_part/final/ibw_part.odb TOP_CHECK_DB=build/flow/ibw_top/final/ibw_top.odb
#   make check-slvt check-utilization check-pins \
#     PART_CHECK_DEF=build/flow/ibw_part/final/ibw_part.def TOP_CHECK_DEF=build/flow/ibw_top/final/ibw_top.def
CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2
CHECK_LAYOUT ?= laypnr
CHECK_PYTHON ?= python3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_FLOW ?= build/flow
PART_CHECK_DB ?= $(CHECK_FLOW)/ibw_part/place/placed.odb
TOP_CHECK_DB ?= $(CHECK_FLOW)/ibw_top/place/placed.odb
PART_CHECK_DEF ?= $(CHECK_FLOW)/ibw_part/place/placed.def
TOP_CHECK_DEF ?= $(CHECK_FLOW)/ibw_top/place/placed.def
PART_FLOORPLAN_DEF ?= $(CHECK_FLOW)/ibw_part/floorplan/floorplan.def
TOP_FLOORPLAN_DEF ?= $(CHECK_FLOW)/ibw_top/floorplan/floorplan.def
PART_CHECK_LEF ?= $(CHECK_FLOW)/ibw_part/abstract/ibw_part.lef
CHECK_PARASITICS ?= placement
SELFTEST_TREE_DB ?= $(CHECK_FLOW)/ibw_part/cts/cts.odb
CHECK_CLOCK_TREE ?= 0

LEVELS_OUT := $(CHECK_BUILD)/levels
SELFTEST_OUT := $(CHECK_BUILD)/selftest
CHECK_SESSION = $(CHECK_LAYOUT) -threads $(CHECK_THREADS) -exit
CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM)
FLAT_ENV = $(CHECK_ENV) TOP_NETLIST=$(LEVELS_OUT)/ibw_top.v TOP_SPEF=$(LEVELS_OUT)/ibw_top.spef \
  PART_NETLIST=$(LEVELS_OUT)/ibw_part.v PART_SPEF=$(LEVELS_OUT)/ibw_part.spef SDC=constraints/ibw_top.sdc
FLOORPLAN_CHECK = $(CHECK_PYTHON) scripts/check_floorplan.py --platform $(CHECK_PLATFORM)
PART_FLOORPLAN_ARGS = --level ibw_part --def $(PART_CHECK_DEF) --settings flow/ibw_part.settings.tcl \
  --floorplan-def $(PART_FLOORPLAN_DEF)
TOP_FLOORPLAN_ARGS = --level ibw_top --def $(TOP_CHECK_DEF) --settings flow/ibw_top.settings.tcl \
  --floorplan-def $(TOP_FLOORPLAN_DEF) --block-lef $(PART_CHECK_LEF)

# $(call expect_failure,log,reason,command): passes only if the command fails
# and its log gives the reason.
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then \
	  echo "selftest: $(notdir $(basename $(1))): passed, but should have failed"; exit 1; \
	elif ! grep -q -e '$(2)' $(1); then \
	  echo "selftest: $(notdir $(basename $(1))): failed for another reason (see $(1))"; exit 1; \
	else \
	  echo "selftest: $(notdir $(basename $(1))): failed as it should ($$(grep -m1 -e '$(2)' $(1)))"; \
	fi
endef

.PHONY: check-slvt check-utilization check-pins check-levels check-clock flat-timing checks-selftest

# SLVT SHARE
check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py --level ibw_part $(PART_CHECK_DEF)
	$(CHECK_PYTHON) scripts/check_slvt.py --level ibw_top --block ibw_part $(TOP_CHECK_DEF)

# UTILIZATION, CHANNELS AND PINS
check-utilization:
	$(FLOORPLAN_CHECK) $(PART_FLOORPLAN_ARGS) --only utilization,channels
	$(FLOORPLAN_CHECK) $(TOP_FLOORPLAN_ARGS) --only utilization,channels

check-pins:
	$(FLOORPLAN_CHECK) $(PART_FLOORPLAN_ARGS) --only pins
	$(FLOORPLAN_CHECK) $(TOP_FLOORPLAN_ARGS) --only pins

# NETLIST AND PARASITICS OF EACH LEVEL
check-levels:
	@mkdir -p $(LEVELS_OUT)
	$(CHECK_ENV) STAGE_OUT=$(LEVELS_OUT) DESIGN=ibw_part DB=$(PART_CHECK_DB) PARASITICS=$(CHECK_PARASITICS) \
	  $(CHECK_SESSION) flow/level_parasitics.tcl > $(LEVELS_OUT)/ibw_part.log 2>&1 || { tail -3 $(LEVELS_OUT)/ibw_part.log; exit 1; }
	$(CHECK_ENV) STAGE_OUT=$(LEVELS_OUT) DESIGN=ibw_top DB=$(TOP_CHECK_DB) PARASITICS=$(CHECK_PARASITICS) \
	  $(CHECK_SESSION) flow/level_parasitics.tcl > $(LEVELS_OUT)/ibw_top.log 2>&1 || { tail -3 $(LEVELS_OUT)/ibw_top.log; exit 1; }

# INSERTION DELAY, SKEW AND SRAM HOLD BUFFERS
# Each corner runs in a session of its own, and every corner runs before
# the target fails.
check-clock: check-levels
	@for level in ibw_part ibw_top; do echo "$$level: $$(cat $(LEVELS_OUT)/$$level.hold_buffers.txt)"; done
	@failed=0; for corner in slow typical fast; do \
	  $(FLAT_ENV) LIBRARY_CORNER=$$corner STAGE_OUT=$(CHECK_BUILD)/clock \
	    $(CHECK_SESSION) flow/clock_latency.tcl > $(CHECK_BUILD)/clock_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^registers/,/^clock /p' $(CHECK_BUILD)/clock_$$corner.log | grep -v '^Clock\|^ \|^---\|^$$'; \
	  grep -q '^clock '$$corner': ' $(CHECK_BUILD)/clock_$$corner.log || { tail -3 $(CHECK_BUILD)/clock_$$corner.log; failed=1; }; \
	done; exit $$failed

# TIMING BETWEEN LEVELS
flat-timing: check-levels
	@failed=0; for run in func:slow func:fast shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(FLAT_ENV) MODE=$$mode LIBRARY_CORNER=$$corner CLOCK_TREE=$(CHECK_CLOCK_TREE) STAGE_OUT=$(CHECK_BUILD)/flat \
	    $(CHECK_SESSION) flow/flat_timing.tcl > $(CHECK_BUILD)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -e '^setup\|^hold\|-> \|^flat timing' $(CHECK_BUILD)/flat_$${mode}_$$corner.log || { tail -3 $(CHECK_BUILD)/flat_$${mode}_$$corner.log; failed=1; }; \
	done; exit $$failed

# SELF-TESTS
# Each check is given a faulty input and must fail for the stated reason.
# The clock faults are built on a partition that has a tree, which must
# pass alone at the typical corner before its faulty copies are tried.
checks-selftest: check-levels
	$(CHECK_PYTHON) scripts/check_slvt.py --level ibw_part $(PART_CHECK_DEF) --selftest $(SELFTEST_OUT)/slvt_part
	$(CHECK_PYTHON) scripts/check_slvt.py --level ibw_top --block ibw_part $(TOP_CHECK_DEF) --selftest $(SELFTEST_OUT)/slvt_top
	$(FLOORPLAN_CHECK) $(PART_FLOORPLAN_ARGS) --selftest $(SELFTEST_OUT)/floorplan_part
	@mkdir -p $(SELFTEST_OUT)/faults
	$(CHECK_ENV) STAGE_OUT=$(SELFTEST_OUT)/tree DESIGN=ibw_part DB=$(SELFTEST_TREE_DB) PARASITICS=placement \
	  $(CHECK_SESSION) flow/level_parasitics.tcl > $(SELFTEST_OUT)/tree.log 2>&1
	$(CHECK_ENV) PART_NETLIST=$(SELFTEST_OUT)/tree/ibw_part.v PART_SPEF=$(SELFTEST_OUT)/tree/ibw_part.spef \
	  SDC=constraints/ibw_part.sdc LIBRARY_CORNER=typical STAGE_OUT=$(SELFTEST_OUT)/tree \
	  $(CHECK_SESSION) flow/clock_latency.tcl > $(SELFTEST_OUT)/tree_clock.log 2>&1
	@grep '^clock typical' $(SELFTEST_OUT)/tree_clock.log
	for fault in late_register hold_buffers; do \
	  $(CHECK_ENV) DB=$(SELFTEST_TREE_DB) FAULT=$$fault STAGE_OUT=$(SELFTEST_OUT)/faults \
	    $(CHECK_SESSION) flow/clock_faults.tcl > $(SELFTEST_OUT)/faults/$$fault.log 2>&1 || exit 1; \
	  $(CHECK_ENV) STAGE_OUT=$(SELFTEST_OUT)/$$fault DESIGN=ibw_part DB=$(SELFTEST_OUT)/faults/$$fault.odb PARASITICS=placement \
	    $(CHECK_SESSION) flow/level_parasitics.tcl > $(SELFTEST_OUT)/$$fault.levels.log 2>&1 || exit 1; \
	done
	$(call expect_failure,$(SELFTEST_OUT)/late_register.log,skew band,\
	  $(CHECK_ENV) PART_NETLIST=$(SELFTEST_OUT)/late_register/ibw_part.v PART_SPEF=$(SELFTEST_OUT)/late_register/ibw_part.spef \
	  SDC=constraints/ibw_part.sdc LIBRARY_CORNER=typical STAGE_OUT=$(SELFTEST_OUT)/late_register $(CHECK_SESSION) flow/clock_latency.tcl)
	@count='s/^hold buffers at SRAM inputs: \([0-9]*\) on \([0-9]*\) of.*/\1 \2/p'; \
	  base=$$(sed -n "$$count" $(SELFTEST_OUT)/tree.log); faulted=$$(sed -n "$$count" $(SELFTEST_OUT)/hold_buffers.levels.log); \
	  set -- $$base; expected="$$(($${1:-0} + 2)) $$(($${2:-0} + 1))"; \
	  if [ -n "$$base" ] && [ "$$faulted" = "$$expected" ]; then \
	    echo "selftest: hold_buffers: both added buffers are counted ($$base before, $$faulted after: buffers, inputs)"; \
	  else \
	    echo "selftest: hold_buffers: the two added buffers were not counted ($$base before, $$faulted after; see $(SELFTEST_OUT)/hold_buffers.levels.log)"; exit 1; \
	  fi
	$(call expect_failure,$(SELFTEST_OUT)/missing_parasitics.log,cannot read,\
	  $(FLAT_ENV) PART_SPEF=$(SELFTEST_OUT)/none.spef LIBRARY_CORNER=typical STAGE_OUT=$(SELFTEST_OUT) $(CHECK_SESSION) flow/clock_latency.tcl)
	awk '/^\*D_NET/ { count++; skip = (count % 50 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(LEVELS_OUT)/ibw_part.spef > $(SELFTEST_OUT)/thinned.spef
	$(call expect_failure,$(SELFTEST_OUT)/thinned_parasitics.log,have no parasitics,\
	  $(FLAT_ENV) PART_SPEF=$(SELFTEST_OUT)/thinned.spef LIBRARY_CORNER=fast CLOCK_TREE=0 STAGE_OUT=$(SELFTEST_OUT) $(CHECK_SESSION) flow/flat_timing.tcl)
	cp constraints/ibw_top.sdc $(SELFTEST_OUT)/tight_boundary.sdc
	echo 'set_max_delay 50 -through [get_pins u_part1/xbo_valid]' >> $(SELFTEST_OUT)/tight_boundary.sdc
	$(call expect_failure,$(SELFTEST_OUT)/tight_boundary.log,negative slack,\
	  $(FLAT_ENV) SDC=$(SELFTEST_OUT)/tight_boundary.sdc LIBRARY_CORNER=fast CLOCK_TREE=0 STAGE_OUT=$(SELFTEST_OUT) $(CHECK_SESSION) flow/flat_timing.tcl)
	cp constraints/ibw_top.sdc $(SELFTEST_OUT)/cut_boundary.sdc
	echo 'set_false_path -through [get_pins {u_part*/*}]' >> $(SELFTEST_OUT)/cut_boundary.sdc
	$(call expect_failure,$(SELFTEST_OUT)/cut_boundary.log,crosses a partition boundary,\
	  $(FLAT_ENV) SDC=$(SELFTEST_OUT)/cut_boundary.sdc LIBRARY_CORNER=fast CLOCK_TREE=0 STAGE_OUT=$(SELFTEST_OUT) $(CHECK_SESSION) flow/flat_timing.tcl)
	$(FLOORPLAN_CHECK) $(TOP_FLOORPLAN_ARGS) --selftest $(SELFTEST_OUT)/floorplan_top
