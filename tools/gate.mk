# GATE-LEVEL CHECKS (poppy, eqcheck)
GATE_BUILD ?= build/gate
GATE_THREADS ?= 2
GATE_PART_NETLIST ?= build/flow/ibw_part/final/ibw_part.v
GATE_TOP_NETLIST ?= build/flow/ibw_top/final/ibw_top.v
GATE_PART_PLACED ?= build/flow/ibw_part/place/placed.v
GATE_TOP_PLACED ?= build/flow/ibw_top/place/placed.v
GATE_PART_STAGES ?= $(wildcard build/flow/ibw_part/synth/stages)
GATE_TOP_STAGES ?= $(wildcard build/flow/ibw_top/synth/stages)
SELFTEST_PART_NETLIST ?= build/flow/ibw_part/place/placed.v
SELFTEST_TOP_NETLIST ?= build/flow/ibw_top/place/placed.v
GATE_PYTHON ?= python3

# The benches are zero-delay and start from X, with cells from the kit's
# Liberty and macros from models/.
GATE_SIM = poppy sim -nospecify --threads $(GATE_THREADS) --top {top} -f {files}
GATE_CELLS := $(GATE_BUILD)/cells.v
GATE_MODELS = $(GATE_CELLS) $(sort $(wildcard models/*.v))
EQCHECK_THREADS ?= 4
EQCHECK_ENV = THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=3600 EQCHECK_MEM_GB=6

GATE_PART_RTL = rtl/ibw_pkg.sv $(filter-out rtl/ibw_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lib_*.sv rtl/ingress_*.sv rtl/part_*.sv))) rtl/ibw_part.sv
GATE_TOP_RTL = rtl/ibw_pkg.sv $(filter-out rtl/ibw_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lib_*.sv rtl/top_*.sv rtl/writer_*.sv))) rtl/ibw_part.sv rtl/ibw_top.sv

SCAN_SHIFT = $(GATE_PYTHON) tb/gate/scan_shift.py --models $(GATE_MODELS) --simulator '$(GATE_SIM)'
FOUR_STATE = $(GATE_PYTHON) tb/gate/four_state.py --models $(GATE_MODELS) --simulator '$(GATE_SIM)'
FAULT = $(GATE_PYTHON) tb/gate/faults.py --models $(GATE_MODELS)

.PHONY: scan-shift-part scan-shift-top four-state-part four-state-top eqcheck-part eqcheck-top gate-selftest \
  eqcheck-selftest mbist-part mbist-top mbist-selftest

$(GATE_CELLS): tb/gate/cell_models.sh
	mkdir -p $(GATE_BUILD)
	tb/gate/cell_models.sh $@

# SCAN SHIFT
scan-shift-part: $(GATE_CELLS)
	$(SCAN_SHIFT) --netlist $(GATE_PART_NETLIST) --expect-chains 8 --build $(GATE_BUILD)/scan-part

scan-shift-top: $(GATE_CELLS)
	$(SCAN_SHIFT) --netlist $(GATE_TOP_NETLIST) --partition $(GATE_PART_NETLIST) --expect-chains 36 \
	  --build $(GATE_BUILD)/scan-top

# FOUR-STATE RESET
four-state-part: $(GATE_CELLS)
	$(FOUR_STATE) --netlist $(GATE_PART_NETLIST) --build $(GATE_BUILD)/four-part

four-state-top: $(GATE_CELLS)
	$(FOUR_STATE) --netlist $(GATE_TOP_NETLIST) --partition $(GATE_PART_NETLIST) --build $(GATE_BUILD)/four-top

# MEMORY BIST
# The bench's mbist run, with the partition netlist in every partition under
# the top's RTL, then with the top netlist around four partition netlists.
# poppy runs one thread of its own beside those that --threads asks for, so
# one simulation thread keeps each run to two.
MBIST_THREADS ?= 1
MBIST_SIM = poppy sim -nospecify --threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) --top {top} -f {files}
MBIST_BENCH = tb/ibw_ref_pkg.sv tb/ibw_agent_pkg.sv tb/ibw_tb.sv
MBIST = $(GATE_PYTHON) tb/gate/mbist.py --models $(GATE_MODELS) --bench $(MBIST_BENCH) --simulator '$(MBIST_SIM)'
MBIST_PART = $(MBIST) --netlist $(GATE_PART_NETLIST) --rtl $(filter-out rtl/ibw_part.sv,$(GATE_TOP_RTL))
MBIST_TOP = $(MBIST) --netlist $(GATE_TOP_NETLIST) --partition $(GATE_PART_NETLIST)

mbist-part: $(GATE_CELLS)
	$(MBIST_PART) --build $(GATE_BUILD)/mbist-part

mbist-top: $(GATE_CELLS)
	$(MBIST_TOP) --build $(GATE_BUILD)/mbist-top

# A stuck bit in a copy of one macro's model, made in the run's folder, must
# fail the run on the same netlists and name that macro alone.
mbist-selftest: $(GATE_CELLS)
	$(call expect_fail,stuck-bank-bit,1 of 124 macros failing: u_part2.g_bank\[1\].u_bank.g_data\[3\].u_data.u_macro,\
	  $(MBIST_PART) --stuck 'u_part2.g_bank[1].u_bank.g_data[3].u_data.u_macro:90:100:0' \
	  --build $(SELFTEST)/stuck-bank-bit/run)
	$(call expect_fail,stuck-link-bit,1 of 124 macros failing: u_writer.u_link.g_macro\[5\].u_table.u_macro,\
	  $(MBIST_TOP) --stuck 'u_writer.u_link.g_macro[5].u_table.u_macro:77:41:1' --build $(SELFTEST)/stuck-link-bit/run)
	@echo "MBIST SELFTEST PASS"

# EQUIVALENCE
# A netlist after the clock stage is proved against the placed netlist of
# the same run, and that one against the RTL.
# $(call eqcheck_options,placed netlist,netlist,stages folder)
eqcheck_options = $(if $(filter $(abspath $(1)),$(abspath $(2))),,--through $(1)) $(if $(3),--stages $(3))

eqcheck-part:
	$(EQCHECK_ENV) tools/eqcheck.sh $(call eqcheck_options,$(GATE_PART_PLACED),$(GATE_PART_NETLIST),$(GATE_PART_STAGES)) \
	  ibw_part $(GATE_PART_NETLIST) $(GATE_BUILD)/eqcheck-part $(GATE_PART_RTL)

eqcheck-top:
	$(EQCHECK_ENV) tools/eqcheck.sh $(call eqcheck_options,$(GATE_TOP_PLACED),$(GATE_TOP_NETLIST),$(GATE_TOP_STAGES)) \
	  ibw_top $(GATE_TOP_NETLIST) $(GATE_BUILD)/eqcheck-top $(GATE_TOP_RTL)

# SELF-TEST
# Each fault goes into a copy of a placed netlist, and the check that should
# find it must fail with the expected reason. A fault that passes, or fails
# for another reason, fails the self-test.
SELFTEST = $(GATE_BUILD)/selftest
# $(call expect_fail,name,expected text,command)
define expect_fail
	@mkdir -p $(SELFTEST)/$(1)
	@if ( $(3) ) > $(SELFTEST)/$(1)/check.log 2>&1; then \
	  echo "selftest $(1): the check passed a faulty netlist"; exit 1; \
	elif ! grep -q '$(2)' $(SELFTEST)/$(1)/check.log; then \
	  echo "selftest $(1): the check failed without '$(2)'"; exit 1; \
	else \
	  echo "selftest $(1): found ($(2))"; \
	fi
endef

gate-selftest: $(GATE_CELLS) eqcheck-selftest
	@for fault in broken-chain plain-flop inverted-chain unknown-control; do \
	  $(FAULT) --netlist $(SELFTEST_PART_NETLIST) --fault $$fault --output $(SELFTEST)/$$fault/in/ibw_part.v || exit 1; \
	done
	@for fault in chain-through-first-stage no-reset-bypass; do \
	  $(FAULT) --netlist $(SELFTEST_TOP_NETLIST) --partition $(SELFTEST_PART_NETLIST) --fault $$fault \
	    --output $(SELFTEST)/$$fault/in/ibw_top.v || exit 1; \
	done
	$(call expect_fail,broken-chain,has no scan input,\
	  $(SCAN_SHIFT) --netlist $(SELFTEST)/broken-chain/in/ibw_part.v --expect-chains 8 --build $(SELFTEST)/broken-chain/run)
	$(call expect_fail,plain-flop,passes through DFFHQN,\
	  $(SCAN_SHIFT) --netlist $(SELFTEST)/plain-flop/in/ibw_part.v --expect-chains 8 --build $(SELFTEST)/plain-flop/run)
	$(call expect_fail,inverted-chain,FAIL inversion,\
	  $(SCAN_SHIFT) --netlist $(SELFTEST)/inverted-chain/in/ibw_part.v --expect-chains 8 --build $(SELFTEST)/inverted-chain/run)
	$(call expect_fail,chain-through-first-stage,passes through reset synchronizer first stage,\
	  $(SCAN_SHIFT) --netlist $(SELFTEST)/chain-through-first-stage/in/ibw_top.v --partition $(SELFTEST_PART_NETLIST) \
	  --expect-chains 36 --build $(SELFTEST)/chain-through-first-stage/run)
	$(call expect_fail,no-reset-bypass,no net selects,\
	  $(SCAN_SHIFT) --netlist $(SELFTEST)/no-reset-bypass/in/ibw_top.v --partition $(SELFTEST_PART_NETLIST) \
	  --expect-chains 36 --build $(SELFTEST)/no-reset-bypass/run)
	$(call expect_fail,unknown-control,hdr_valid is unknown after reset,\
	  $(FOUR_STATE) --netlist $(SELFTEST)/unknown-control/in/ibw_part.v --build $(SELFTEST)/unknown-control/run)
	@echo "GATE SELFTEST PASS"

# The second link of the chain is tried with a copy of a placed netlist as
# the final one, so the self-test needs no routed level.
eqcheck-selftest: $(GATE_CELLS)
	$(FAULT) --netlist $(SELFTEST_PART_NETLIST) --fault inverted-output --output $(SELFTEST)/inverted-output/in/ibw_part.v
	@mkdir -p $(SELFTEST)/copied-gate/in
	$(GATE_PYTHON) tb/gate/clock_gate_fault.py --netlist $(SELFTEST_PART_NETLIST) --output $(SELFTEST)/copied-gate/in/ibw_part.v
	$(call expect_fail,inverted-output,difference for PO: hdr_valid,\
	  $(EQCHECK_ENV) tools/eqcheck.sh ibw_part $(SELFTEST)/inverted-output/in/ibw_part.v $(SELFTEST)/inverted-output/run $(GATE_PART_RTL))
	$(call expect_fail,inverted-output-through,placed against the final netlist: not equivalent,\
	  $(EQCHECK_ENV) tools/eqcheck.sh --through $(SELFTEST_PART_NETLIST) ibw_part $(SELFTEST)/inverted-output/in/ibw_part.v \
	  $(SELFTEST)/inverted-output-through/run $(GATE_PART_RTL))
	$(call expect_fail,copied-gate,placed against the final netlist: not equivalent,\
	  $(EQCHECK_ENV) tools/eqcheck.sh --through $(SELFTEST_PART_NETLIST) ibw_part $(SELFTEST)/copied-gate/in/ibw_part.v \
	  $(SELFTEST)/copied-gate/run $(GATE_PART_RTL))
	$(call expect_fail,undecided,no answer within the budget,\
	  $(EQCHECK_ENV) EQCHECK_WALL_S=5 tools/eqcheck.sh ibw_part $(SELFTEST_PART_NETLIST) $(SELFTEST)/undecided/run $(GATE_PART_RTL))
