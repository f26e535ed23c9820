# SYNTHESIS (gatesyn), PLACEMENT, CLOCK TREE AND ROUTING (laypnr), GDS (KLayout)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
SYNTH ?= gatesyn
LAYOUT ?= laypnr
PYTHON ?= python3

PART_BUILD := $(FLOW_BUILD)/ibw_part
TOP_BUILD := $(FLOW_BUILD)/ibw_top
PART_NETLIST := $(PART_BUILD)/synth/ibw_part.v
TOP_NETLIST := $(TOP_BUILD)/synth/ibw_top.v
PART_PLACED_DEF := $(PART_BUILD)/place/placed.def
TOP_PLACED_DEF := $(TOP_BUILD)/place/placed.def
PART_LEF := $(PART_BUILD)/abstract/ibw_part.lef
PART_LIB := $(PART_BUILD)/abstract/ibw_part_slow.lib
PART_CLOCK := $(PART_BUILD)/abstract/ibw_part_slow.clock $(PART_BUILD)/abstract/ibw_part_fast.clock
PLATFORM_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)

# RTL
PACKAGES := rtl/ibw_pkg.sv $(filter-out rtl/ibw_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
PART_RTL = $(PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lib_*.sv rtl/ingress_*.sv rtl/part_*.sv))) rtl/ibw_part.sv
TOP_RTL = $(PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lib_*.sv rtl/top_*.sv rtl/writer_*.sv))) rtl/ibw_part.sv rtl/ibw_top.sv

# A stage runs again only when the content of its inputs or its command
# changes. The thread count is left out of the hash, so a stage built with
# other threads is kept; CI and the release build use the default of 4, so
# that their results repeat. Its stamp holds a hash of both, written once the stage succeeds.
# The command is hashed with FLOW_BUILD written as build/flow, so a flow
# that is read from another folder keeps its stamps.
# With FLOW_READ_ONLY=1 a stage in FLOW_BUILD whose stamp is not current
# fails rather than runs, so later steps can read a flow without touching it.
# $(call run_stage,stamp,input files,command)
define run_stage
	@hash=$$( { cat $(2); printf '%s' '$(subst ','"'"',$(subst $(FLOW_BUILD)/,build/flow/,$(subst -threads $(THREADS),-threads,$(3))))'; } | sha256sum | cut -c1-16 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged, kept"; \
	elif [ -n "$(FLOW_READ_ONLY)" ] && [ -n "$(filter $(FLOW_BUILD)/%,$(1))" ]; then \
	  echo "$(1) is not current, and FLOW_READ_ONLY keeps $(FLOW_BUILD) as it is" >&2; \
	  exit 1; \
	else \
	  mkdir -p $(dir $(1)) && rm -f $(1) && \
	  ( $(3) ) && echo $$hash > $(1); \
	fi
	@test -f $(1)
endef

# Synthesis at its highest effort, for each level: the flow's repairs then
# start from logic that meets the clock by the estimate at both levels.
PART_SYNTH_EFFORT ?= max
TOP_SYNTH_EFFORT ?= max
SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER)
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PLACE_HOOK=tools/place_hook.tcl
FLOW_TCL := flow/libraries.tcl flow/checks.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_TCL := flow/libraries.tcl flow/checks.tcl flow/place.tcl flow/scan_stitch.tcl tools/place_hook.tcl flow/picture.py

.PHONY: synth-part floorplan-part place-part cts-part route-part finish-part abstract-part synth-top floorplan-top place-top \
  cts-top route-top finish-top check-floorplan check-floorplan-selftest check-place-selftest

# PARTITION
synth-part:
	$(call run_stage,$(PART_BUILD)/synth.stamp,tools/synth.tcl constraints/ibw_part.sdc $(PART_RTL),\
	  mkdir -p $(PART_BUILD)/synth && $(SYNTH_ENV) SYNTH_TOP=ibw_part SYNTH_OUT=$(PART_BUILD)/synth \
	  SYNTH_SDC=constraints/ibw_part.sdc SYNTH_FILES="$(PART_RTL)" SYNTH_EFFORT=$(PART_SYNTH_EFFORT) \
	  $(SYNTH) tools/synth.tcl > $(PART_BUILD)/synth/log.txt 2>&1 && \
	  $(PYTHON) scripts/count_cells.py $(PART_NETLIST) > $(PART_BUILD)/synth/count.txt && \
	  $(PYTHON) tools/paths_by_unit.py $(PART_BUILD)/synth/paths.txt > $(FLOW_BUILD)/paths_part.txt)

floorplan-part: synth-part
	$(call run_stage,$(PART_BUILD)/floorplan.stamp,$(PART_NETLIST) constraints/ibw_part.sdc $(FLOW_TCL) flow/ibw_part.settings.tcl flow/ibw_part.floorplan.tcl flow/ibw_part.grid.tcl,\
	  mkdir -p $(PART_BUILD)/floorplan && $(LAYOUT_ENV) STAGE_OUT=$(PART_BUILD)/floorplan NETLIST=$(PART_NETLIST) \
	  DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	  $(LAYOUT) -threads $(THREADS) -exit flow/ibw_part.floorplan.tcl > $(PART_BUILD)/floorplan/log.txt 2>&1)

place-part: floorplan-part
	$(call run_stage,$(PART_BUILD)/place.stamp,$(PART_BUILD)/floorplan/floorplan.def constraints/ibw_part.sdc flow/ibw_part.settings.tcl $(PLACE_TCL),\
	  mkdir -p $(PART_BUILD)/place && $(LAYOUT_ENV) STAGE_OUT=$(PART_BUILD)/place \
	  FLOORPLAN_DB=$(PART_BUILD)/floorplan/floorplan.odb DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	  $(LAYOUT) -threads $(THREADS) -exit flow/place.tcl > $(PART_BUILD)/place/log.txt 2>&1 && \
	  $(PYTHON) tools/paths_by_unit.py $(PART_BUILD)/place/paths.txt > $(PART_BUILD)/place/paths_by_unit.txt && \
	  $(PYTHON) flow/picture.py --def $(PART_PLACED_DEF) $(PLATFORM_LEFS) --split u_ingress --png $(FLOW_BUILD)/ibw_part.png)

# Each stage's wall time and memory peak go to its time.txt.
STAGE_ENV = $(LAYOUT_ENV) STAGE_HOOK=tools/stage_hook.tcl
STAGE_TIME = /usr/bin/time -v -o
STAGE_TCL := flow/corners.tcl flow/checks.tcl flow/reports.tcl tools/place_hook.tcl tools/stage_hook.tcl
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef \
  fakeregfile_64x64.lef fakeregfile_128x64.lef)
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
# The kit's memories have no layout; sign-off reads their obstructions.
MERGE_GDS = $(KLAYOUT_PYTHON) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS))

cts-part: place-part
	$(call run_stage,$(PART_BUILD)/cts.stamp,$(PART_BUILD)/place/placed.def constraints/ibw_part.sdc flow/ibw_part.settings.tcl flow/ibw_part.clock.tcl flow/ibw_part.grid.tcl flow/cts.tcl $(STAGE_TCL),\
	  mkdir -p $(PART_BUILD)/cts && $(STAGE_ENV) STAGE_OUT=$(PART_BUILD)/cts PLACED_DB=$(PART_BUILD)/place/placed.odb \
	  DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	  $(STAGE_TIME) $(PART_BUILD)/cts/time.txt $(LAYOUT) -threads $(THREADS) -exit flow/cts.tcl > $(PART_BUILD)/cts/log.txt 2>&1)

route-part: cts-part
	$(call run_stage,$(PART_BUILD)/route.stamp,$(PART_BUILD)/cts/cts.def constraints/ibw_part.sdc flow/ibw_part.settings.tcl flow/route.tcl $(STAGE_TCL),\
	  mkdir -p $(PART_BUILD)/route && $(STAGE_ENV) STAGE_OUT=$(PART_BUILD)/route CTS_DB=$(PART_BUILD)/cts/cts.odb \
	  DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	  $(STAGE_TIME) $(PART_BUILD)/route/time.txt $(LAYOUT) -threads $(THREADS) -exit flow/route.tcl > $(PART_BUILD)/route/log.txt 2>&1)

finish-part: route-part
	$(call run_stage,$(PART_BUILD)/finish.stamp,$(PART_BUILD)/route/route.def constraints/ibw_part.sdc flow/ibw_part.settings.tcl flow/finish.tcl flow/merge_gds.py $(STAGE_TCL),\
	  mkdir -p $(PART_BUILD)/final && $(STAGE_ENV) STAGE_OUT=$(PART_BUILD)/final ROUTED_DB=$(PART_BUILD)/route/route.odb \
	  DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	  $(STAGE_TIME) $(PART_BUILD)/final/time.txt $(LAYOUT) -threads $(THREADS) -exit flow/finish.tcl > $(PART_BUILD)/final/log.txt 2>&1 && \
	  $(MERGE_GDS) --def $(PART_BUILD)/final/ibw_part.def --design ibw_part --out $(PART_BUILD)/final/ibw_part.gds > $(PART_BUILD)/final/gds.log 2>&1)

# Each corner's view comes from a session of its own. With several corners
# loaded, every view gets the slow clock-to-output.
abstract-part: finish-part
	$(call run_stage,$(PART_BUILD)/abstract.stamp,$(PART_BUILD)/final/ibw_part.def $(PART_BUILD)/final/ibw_part.spef constraints/ibw_part.sdc flow/libraries.tcl flow/checks.tcl flow/abstract.tcl,\
	  mkdir -p $(PART_BUILD)/abstract && \
	  for corner in slow typical fast; do \
	    $(LAYOUT_ENV) LIBRARY_CORNER=$$corner STAGE_OUT=$(PART_BUILD)/abstract FINAL_DB=$(PART_BUILD)/final/ibw_part.odb \
	    SPEF=$(PART_BUILD)/final/ibw_part.spef DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	    $(LAYOUT) -threads $(THREADS) -exit flow/abstract.tcl > $(PART_BUILD)/abstract/log_$$corner.txt 2>&1 || exit 1; \
	  done)

# TOP
synth-top:
	$(call run_stage,$(TOP_BUILD)/synth.stamp,tools/synth.tcl constraints/ibw_top.sdc $(TOP_RTL),\
	  mkdir -p $(TOP_BUILD)/synth && $(SYNTH_ENV) SYNTH_TOP=ibw_top SYNTH_OUT=$(TOP_BUILD)/synth \
	  SYNTH_SDC=constraints/ibw_top.sdc SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOX=ibw_part SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  $(SYNTH) tools/synth.tcl > $(TOP_BUILD)/synth/log.txt 2>&1 && \
	  $(PYTHON) scripts/count_cells.py $(TOP_NETLIST) > $(TOP_BUILD)/synth/count.txt && \
	  $(PYTHON) tools/paths_by_unit.py $(TOP_BUILD)/synth/paths.txt > $(FLOW_BUILD)/paths_top.txt)

floorplan-top: synth-top abstract-part
	$(call run_stage,$(TOP_BUILD)/floorplan.stamp,$(TOP_NETLIST) $(PART_LEF) $(PART_LIB) constraints/ibw_top.sdc $(FLOW_TCL) flow/ibw_top.settings.tcl flow/ibw_top.floorplan.tcl flow/ibw_top.grid.tcl,\
	  mkdir -p $(TOP_BUILD)/floorplan && $(LAYOUT_ENV) STAGE_OUT=$(TOP_BUILD)/floorplan NETLIST=$(TOP_NETLIST) \
	  DESIGN=ibw_top SDC=constraints/ibw_top.sdc BLOCK_LEF=$(PART_LEF) BLOCK_LIB=$(PART_LIB) \
	  $(LAYOUT) -threads $(THREADS) -exit flow/ibw_top.floorplan.tcl > $(TOP_BUILD)/floorplan/log.txt 2>&1)

place-top: floorplan-top
	$(call run_stage,$(TOP_BUILD)/place.stamp,$(TOP_BUILD)/floorplan/floorplan.def $(PART_LEF) $(PART_LIB) constraints/ibw_top.sdc flow/ibw_top.settings.tcl $(PLACE_TCL),\
	  mkdir -p $(TOP_BUILD)/place && $(LAYOUT_ENV) STAGE_OUT=$(TOP_BUILD)/place \
	  FLOORPLAN_DB=$(TOP_BUILD)/floorplan/floorplan.odb DESIGN=ibw_top SDC=constraints/ibw_top.sdc \
	  BLOCK_LEF=$(PART_LEF) BLOCK_LIB=$(PART_LIB) \
	  $(LAYOUT) -threads $(THREADS) -exit flow/place.tcl > $(TOP_BUILD)/place/log.txt 2>&1 && \
	  $(PYTHON) tools/paths_by_unit.py $(TOP_BUILD)/place/paths.txt > $(TOP_BUILD)/place/paths_by_unit.txt && \
	  $(PYTHON) flow/picture.py --def $(TOP_PLACED_DEF) $(PLATFORM_LEFS) --lef $(PART_LEF) --split u_writer --png $(FLOW_BUILD)/ibw_top.png)

TOP_BLOCK_ENV = BLOCK_LEF=$(PART_LEF) BLOCK_LIB=$(PART_LIB) BLOCK_LIB_FAST=$(PART_BUILD)/abstract/ibw_part_fast.lib

cts-top: place-top
	$(call run_stage,$(TOP_BUILD)/cts.stamp,$(TOP_BUILD)/place/placed.def $(PART_LEF) $(PART_LIB) $(PART_CLOCK) constraints/ibw_top.sdc flow/ibw_top.settings.tcl flow/ibw_top.clock.tcl flow/cts.tcl $(STAGE_TCL),\
	  mkdir -p $(TOP_BUILD)/cts && $(STAGE_ENV) $(TOP_BLOCK_ENV) STAGE_OUT=$(TOP_BUILD)/cts PLACED_DB=$(TOP_BUILD)/place/placed.odb \
	  DESIGN=ibw_top SDC=constraints/ibw_top.sdc \
	  $(STAGE_TIME) $(TOP_BUILD)/cts/time.txt $(LAYOUT) -threads $(THREADS) -exit flow/cts.tcl > $(TOP_BUILD)/cts/log.txt 2>&1)

route-top: cts-top
	$(call run_stage,$(TOP_BUILD)/route.stamp,$(TOP_BUILD)/cts/cts.def $(PART_LEF) $(PART_LIB) constraints/ibw_top.sdc flow/ibw_top.settings.tcl flow/ibw_top.global_route.tcl flow/route.tcl $(STAGE_TCL),\
	  mkdir -p $(TOP_BUILD)/route && $(STAGE_ENV) $(TOP_BLOCK_ENV) STAGE_OUT=$(TOP_BUILD)/route CTS_DB=$(TOP_BUILD)/cts/cts.odb \
	  DESIGN=ibw_top SDC=constraints/ibw_top.sdc \
	  $(STAGE_TIME) $(TOP_BUILD)/route/time.txt $(LAYOUT) -threads $(THREADS) -exit flow/route.tcl > $(TOP_BUILD)/route/log.txt 2>&1)

finish-top: route-top
	$(call run_stage,$(TOP_BUILD)/finish.stamp,$(TOP_BUILD)/route/route.def $(PART_LEF) $(PART_LIB) $(PART_BUILD)/final/ibw_part.gds constraints/ibw_top.sdc flow/ibw_top.settings.tcl flow/finish.tcl flow/merge_gds.py $(STAGE_TCL),\
	  mkdir -p $(TOP_BUILD)/final && $(STAGE_ENV) $(TOP_BLOCK_ENV) STAGE_OUT=$(TOP_BUILD)/final ROUTED_DB=$(TOP_BUILD)/route/route.odb \
	  DESIGN=ibw_top SDC=constraints/ibw_top.sdc \
	  $(STAGE_TIME) $(TOP_BUILD)/final/time.txt $(LAYOUT) -threads $(THREADS) -exit flow/finish.tcl > $(TOP_BUILD)/final/log.txt 2>&1 && \
	  $(MERGE_GDS) --lef $(PART_LEF) --gds $(PART_BUILD)/final/ibw_part.gds \
	  --def $(TOP_BUILD)/final/ibw_top.def --design ibw_top --out $(TOP_BUILD)/final/ibw_top.gds > $(TOP_BUILD)/final/gds.log 2>&1 && \
	  $(PYTHON) flow/picture.py --def $(TOP_BUILD)/final/ibw_top.def $(PLATFORM_LEFS) --lef $(PART_LEF) --split u_writer \
	  --png $(FLOW_BUILD)/ibw_top_routed.png)

# FLOORPLAN AND SCAN TARGETS
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --level ibw_part \
	  --def $(PART_PLACED_DEF) --settings flow/ibw_part.settings.tcl --floorplan-def $(PART_BUILD)/floorplan/floorplan.def
	$(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --level ibw_top \
	  --def $(TOP_PLACED_DEF) --settings flow/ibw_top.settings.tcl --block-lef $(PART_LEF) \
	  --floorplan-def $(TOP_BUILD)/floorplan/floorplan.def

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --level ibw_part \
	  --def $(PART_PLACED_DEF) --settings flow/ibw_part.settings.tcl --selftest $(FLOW_BUILD)/selftest

check-place-selftest: place-part
	mkdir -p $(FLOW_BUILD)/selftest
	$(LAYOUT_ENV) PLACED_DB=$(PART_BUILD)/place/placed.odb SDC=constraints/ibw_part.sdc STAGE_OUT=$(FLOW_BUILD)/selftest \
	  $(LAYOUT) -threads $(THREADS) -exit flow/checks_selftest.tcl > $(FLOW_BUILD)/selftest/place.log 2>&1

# HAND-OFF VIEWS
# Each level's views go to HANDOFF_OUT/LEVEL. GDS, netlist and parasitics
# are the flow's own, as are the partition's LEF and Liberty. The top's LEF
# and Liberty come from flow/abstract.tcl, one corner a session beside the
# partition's view of the same corner, and each level's SDC is written once
# for each mode.
HANDOFF_OUT ?= build/handoff
# The synthesis stamps hold THREADS, so a hand-off from a finished flow
# sets HANDOFF_THREADS and leaves THREADS as the flow had it.
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_LOG := $(HANDOFF_OUT)/log
HANDOFF_CORNERS := slow typical fast
PART_VIEWS := $(PART_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(PART_BUILD)/abstract/ibw_part_$(corner).lib)
HANDOFF_TCL := flow/libraries.tcl flow/checks.tcl flow/handoff_sdc.tcl

.PHONY: handoff handoff-part handoff-top handoff-check handoff-check-selftest

handoff-part: abstract-part
	$(call run_stage,$(HANDOFF_OUT)/ibw_part.stamp,$(addprefix $(PART_BUILD)/final/ibw_part.,odb gds v spef) $(PART_VIEWS) constraints/ibw_part.sdc $(HANDOFF_TCL),\
	  rm -rf $(HANDOFF_OUT)/ibw_part && mkdir -p $(HANDOFF_OUT)/ibw_part $(HANDOFF_LOG) && \
	  cp $(addprefix $(PART_BUILD)/final/ibw_part.,gds v spef) $(PART_VIEWS) $(HANDOFF_OUT)/ibw_part/ && \
	  for mode in func shift; do \
	    $(LAYOUT_ENV) MODE=$$mode STAGE_OUT=$(HANDOFF_OUT)/ibw_part FINAL_DB=$(PART_BUILD)/final/ibw_part.odb \
	    DESIGN=ibw_part SDC=constraints/ibw_part.sdc \
	    $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_LOG)/ibw_part_$$mode.txt 2>&1 || exit 1; \
	  done)

handoff-top: finish-top
	$(call run_stage,$(HANDOFF_OUT)/ibw_top.stamp,$(addprefix $(TOP_BUILD)/final/ibw_top.,odb gds v spef) $(PART_VIEWS) constraints/ibw_top.sdc $(HANDOFF_TCL) flow/abstract.tcl,\
	  rm -rf $(HANDOFF_OUT)/ibw_top && mkdir -p $(HANDOFF_OUT)/ibw_top $(HANDOFF_LOG) && \
	  cp $(addprefix $(TOP_BUILD)/final/ibw_top.,gds v spef) $(HANDOFF_OUT)/ibw_top/ && \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(LAYOUT_ENV) LIBRARY_CORNER=$$corner BLOCK_LEF=$(PART_LEF) BLOCK_LIB=$(PART_BUILD)/abstract/ibw_part_$$corner.lib \
	    STAGE_OUT=$(HANDOFF_LOG) FINAL_DB=$(TOP_BUILD)/final/ibw_top.odb SPEF=$(TOP_BUILD)/final/ibw_top.spef \
	    DESIGN=ibw_top SDC=constraints/ibw_top.sdc \
	    $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/abstract.tcl > $(HANDOFF_LOG)/ibw_top_$$corner.txt 2>&1 || exit 1; \
	    mv $(HANDOFF_LOG)/ibw_top_$$corner.lib $(HANDOFF_OUT)/ibw_top/ || exit 1; \
	  done && \
	  mv $(HANDOFF_LOG)/ibw_top.lef $(HANDOFF_OUT)/ibw_top/ && \
	  for mode in func shift; do \
	    $(LAYOUT_ENV) MODE=$$mode BLOCK_LEF=$(PART_LEF) BLOCK_LIB=$(PART_LIB) \
	    STAGE_OUT=$(HANDOFF_OUT)/ibw_top FINAL_DB=$(TOP_BUILD)/final/ibw_top.odb DESIGN=ibw_top SDC=constraints/ibw_top.sdc \
	    $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_LOG)/ibw_top_$$mode.txt 2>&1 || exit 1; \
	  done)

# The top is checked beside the partition's hand-off views, not the flow's.
HANDOFF_CHECK = $(LAYOUT_ENV) VIEWS=$(HANDOFF_OUT)/$(1) DESIGN=$(1) REPORT=$(HANDOFF_LOG)/$(1)_check.txt $(2) \
  $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $(HANDOFF_LOG)/$(1)_check.log 2>&1 || \
  { tail -n 20 $(HANDOFF_LOG)/$(1)_check.log; exit 1; }

handoff-check: handoff-part handoff-top
	$(call HANDOFF_CHECK,ibw_part)
	$(call HANDOFF_CHECK,ibw_top,BLOCK_LEF=$(HANDOFF_OUT)/ibw_part/ibw_part.lef BLOCK_LIB=$(HANDOFF_OUT)/ibw_part/ibw_part_slow.lib)
	@tail -n 1 $(HANDOFF_LOG)/ibw_part_check.log $(HANDOFF_LOG)/ibw_top_check.log

# Copies of the partition's views with faults: a Liberty pin and a LEF pin
# renamed, the typical view at the slow temperature, the slow view's delays
# as the fast view, one net's parasitics cut and a port in the shift SDC
# that does not exist. The check must fail and name all six.
HANDOFF_FAULTS := $(HANDOFF_OUT)/selftest/ibw_part

handoff-check-selftest: handoff-part
	rm -rf $(HANDOFF_OUT)/selftest && mkdir -p $(HANDOFF_FAULTS)
	ln -s $(abspath $(addprefix $(HANDOFF_OUT)/ibw_part/ibw_part,.gds .v _func.sdc)) $(HANDOFF_FAULTS)/
	sed 's/pin("bist_done")/pin("bist_gone")/' $(HANDOFF_OUT)/ibw_part/ibw_part_slow.lib > $(HANDOFF_FAULTS)/ibw_part_slow.lib
	sed 's/nom_temperature : 25.0;/nom_temperature : 100.0;/' $(HANDOFF_OUT)/ibw_part/ibw_part_typical.lib > $(HANDOFF_FAULTS)/ibw_part_typical.lib
	sed -e 's/^library (ibw_part_slow)/library (ibw_part_fast)/' -e 's/nom_temperature : 100.0;/nom_temperature : 0.0;/' \
	  -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' $(HANDOFF_OUT)/ibw_part/ibw_part_slow.lib > $(HANDOFF_FAULTS)/ibw_part_fast.lib
	sed 's/^\(  *\)\(PIN\|END\) bist_done$$/\1\2 bist_gone/' $(HANDOFF_OUT)/ibw_part/ibw_part.lef > $(HANDOFF_FAULTS)/ibw_part.lef
	awk '/^\*D_NET/ && !cut { skip = 1; cut = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(HANDOFF_OUT)/ibw_part/ibw_part.spef > $(HANDOFF_FAULTS)/ibw_part.spef
	{ cat $(HANDOFF_OUT)/ibw_part/ibw_part_shift.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $(HANDOFF_FAULTS)/ibw_part_shift.sdc
	! $(LAYOUT_ENV) VIEWS=$(HANDOFF_FAULTS) DESIGN=ibw_part REPORT=$(HANDOFF_OUT)/selftest/check.txt \
	  $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $(HANDOFF_OUT)/selftest/check.log 2>&1
	for fault in 'liberty slow: 1 ports missing' 'liberty typical: nominal' 'liberty: median clock' 'lef: 1 ports missing' \
	  'spef: 1 unannotated' 'sdc shift:'; do \
	  grep -q "^$$fault" $(HANDOFF_OUT)/selftest/check.txt || { echo "the check missed the fault '$$fault'"; exit 1; }; \
	done
	@echo "handoff-check-selftest: all six faults found"

handoff: handoff-check handoff-check-selftest
