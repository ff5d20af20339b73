THREADS ?= 8
DESIGN ?= design.json
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW := build/flow
ECO := build/eco
ECO2 := build/eco2
FAST := build/fast
FAST_ECO := build/fast/eco
METAL := build/metal
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# sources from the design description; the macro models serve simulation only
TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN) 2>/dev/null)
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
SYNTH_SOURCES = $(filter-out %/fakeram7_64x256.sv,$(RTL))
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef
FLOW_COMMON = flow/libraries.tcl flow/constraints.tcl constraints/sre_func.sdc
STAGE_ENV = THREADS=$(THREADS) SDC=constraints/sre_func.sdc OUT=$(FLOW)

.PHONY: function-eco2 check-hand-off timing-summary timing-summary-eco2 timing-summary-1600 timing-summary-metal all synth floorplan grid scan global stitch place picture check-floorplan check-floorplan-fails \
	early eq ci clean FORCE cts groute route check-route check-route-fails final gds layout-picture \
	clock-report clock-report-fails own-checks signoff function

all: place

# a stage's stamp changes only with the content of its inputs, so an unchanged stage keeps its database
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(FLOW)/synth/sre.v $(FLOW)/synth/units.txt

$(FLOW)/synth.stamp: $(DESIGN) $(SYNTH_SOURCES) tools/synth.tcl constraints/sre_func.sdc FORCE
	$(stamp)

$(FLOW)/synth/sre.v: $(FLOW)/synth.stamp
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(call synthesize,$(FLOW)/synth,constraints/sre_func.sdc,$(TOP),$(SYNTH_SOURCES)) \
		> $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(FLOW)/synth/synth.log

$(FLOW)/synth/units.txt: $(FLOW)/synth/sre.v scripts/count_cells.py
	python3 scripts/count_cells.py $< $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --depth 2 > $@
	head -30 $@

# layout stages
floorplan: $(FLOW)/floorplan.odb
grid: $(FLOW)/grid.odb
scan: $(FLOW)/scan.odb
global: $(FLOW)/global.odb
stitch: $(FLOW)/stitched.odb
place: $(FLOW)/placed.odb $(FLOW)/synth/units.txt

$(FLOW)/floorplan.stamp: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW)/synth/sre.v FORCE
	$(stamp)
$(FLOW)/grid.stamp: flow/grid.tcl $(FLOW_COMMON) $(FLOW)/floorplan.odb FORCE
	$(stamp)
$(FLOW)/scan.stamp: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW)/grid.odb FORCE
	$(stamp)
$(FLOW)/global.stamp: flow/global_place.tcl $(FLOW_COMMON) $(FLOW)/scan.odb FORCE
	$(stamp)
$(FLOW)/stitched.stamp: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW)/global.odb FORCE
	$(stamp)
$(FLOW)/placed.stamp: flow/detail_place.tcl $(FLOW_COMMON) $(FLOW)/stitched.odb FORCE
	$(stamp)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(STAGE_ENV) NETLIST=$(FLOW)/synth/sre.v $(call layout,flow/floorplan.tcl) > $(FLOW)/floorplan.log 2>&1 \
		|| (tail -20 $(FLOW)/floorplan.log; exit 1)
	grep "^floorplan:" $(FLOW)/floorplan.log

$(FLOW)/grid.odb: $(FLOW)/grid.stamp
	$(STAGE_ENV) $(call layout,flow/grid.tcl) > $(FLOW)/grid.log 2>&1 || (tail -20 $(FLOW)/grid.log; exit 1)

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(STAGE_ENV) $(call layout,flow/scan_swap.tcl) > $(FLOW)/scan.log 2>&1 || (tail -20 $(FLOW)/scan.log; exit 1)
	grep "^scan swap:" $(FLOW)/scan.log

$(FLOW)/global.odb: $(FLOW)/global.stamp
	$(STAGE_ENV) $(call layout,flow/global_place.tcl) > $(FLOW)/global.log 2>&1 \
		|| (tail -20 $(FLOW)/global.log; exit 1)

$(FLOW)/stitched.odb: $(FLOW)/stitched.stamp
	$(STAGE_ENV) $(call layout,flow/scan_stitch.tcl) > $(FLOW)/stitch.log 2>&1 \
		|| (tail -20 $(FLOW)/stitch.log; exit 1)
	grep "^scan stitch: chain" $(FLOW)/stitch.log

$(FLOW)/placed.odb: $(FLOW)/placed.stamp
	$(STAGE_ENV) $(call layout,flow/detail_place.tcl) > $(FLOW)/place.log 2>&1 \
		|| (tail -20 $(FLOW)/place.log; exit 1)
	grep -E "^(wns|tns|Design area|placed:)" $(FLOW)/place.log

$(FLOW)/floorplan.def: $(FLOW)/floorplan.odb
$(FLOW)/placed.def $(FLOW)/placed.v: $(FLOW)/placed.odb

# clock tree, routing and the final layout, timed at the slow and fast corners
LATE_COMMON = flow/corners.tcl flow/constraints.tcl flow/report.tcl constraints/sre_func.sdc
cts: $(FLOW)/cts.odb
groute: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb check-route
final: $(FLOW)/final.def

$(FLOW)/cts.stamp: flow/cts.tcl flow/clock_nets.tcl $(LATE_COMMON) $(FLOW)/placed.odb FORCE
	$(stamp)
$(FLOW)/global_route.stamp: flow/global_route.tcl $(LATE_COMMON) $(FLOW)/cts.odb FORCE
	$(stamp)
$(FLOW)/route.stamp: flow/detail_route.tcl $(LATE_COMMON) $(FLOW)/global_route.odb FORCE
	$(stamp)
$(FLOW)/hold_shift.stamp: eco/eco_hold.tcl $(LATE_COMMON) constraints/sre_shift.sdc $(FLOW)/route.odb FORCE
	$(stamp)
$(FLOW)/final.stamp: flow/finish.tcl $(LATE_COMMON) $(FLOW)/hold_shift.odb FORCE
	$(stamp)

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(STAGE_ENV) $(call layout,flow/cts.tcl) > $(FLOW)/cts.log 2>&1 || (tail -20 $(FLOW)/cts.log; exit 1)
	grep -E "^cts: (slow|fast|[0-9]+ (cells|buffers))" $(FLOW)/cts.log

$(FLOW)/global_route.odb: $(FLOW)/global_route.stamp
	$(STAGE_ENV) $(call layout,flow/global_route.tcl) > $(FLOW)/global_route.log 2>&1 \
		|| (tail -20 $(FLOW)/global_route.log; exit 1)
	grep -E "^global_route:|GRT-9011|^Total " $(FLOW)/global_route.log | tail -6

$(FLOW)/route.odb: $(FLOW)/route.stamp
	$(STAGE_ENV) $(call layout,flow/detail_route.tcl) > $(FLOW)/route.log 2>&1 || (tail -20 $(FLOW)/route.log; exit 1)
	grep "^route:" $(FLOW)/route.log

# In shift mode the AXI4-Lite inputs count from the scan clock's mean arrival, that of the core tree, and reach
# registers of the later lite tree. The stages above time the functional constraints only, so hold in shift mode is
# repaired here on the routed database, at the slow corner where that gap is widest, with 2 ps in hand.
$(FLOW)/hold_shift.odb: $(FLOW)/hold_shift.stamp
	rm -f $(FLOW)/locked.txt
	$(STAGE_ENV) START=$(FLOW)/route.odb SDC=constraints/sre_shift.sdc SCAN_EN=1 CORNER=SS HOLD_UNCERTAINTY=5 \
		HOLD_MARGIN=2 STAGE=hold_shift $(call layout,eco/eco_hold.tcl) > $(FLOW)/hold_shift.log 2>&1 \
		|| (tail -20 $(FLOW)/hold_shift.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(FLOW)/hold_shift.log

$(FLOW)/final.def: $(FLOW)/final.stamp
	$(STAGE_ENV) START=$(FLOW)/hold_shift.odb $(call layout,flow/finish.tcl) > $(FLOW)/final.log 2>&1 \
		|| (tail -20 $(FLOW)/final.log; exit 1)
	grep "^final:" $(FLOW)/final.log

$(FLOW)/route.def $(FLOW)/route.v: $(FLOW)/route.odb
$(FLOW)/final.v $(FLOW)/final.spef: $(FLOW)/final.def

# router violations and negative slack fail unless tb/pending lists them, and the check is seen to fail
check-route: $(FLOW)/route.odb
	python3 scripts/check_route.py --design sre --log $(FLOW)/route.log --pending tb/pending

check-route-fails:
	@python3 scripts/check_route.py --design sre --log tests/cases/route_bad/route.log --pending tests/cases/route_bad/pending \
		> $(FLOW)/check_route_bad.txt 2>&1 && { echo "the check passed a bad case"; exit 1; }; \
	grep -qF "router violations" $(FLOW)/check_route_bad.txt && grep -qF "setup" $(FLOW)/check_route_bad.txt \
		|| { cat $(FLOW)/check_route_bad.txt; exit 1; }; \
	echo "the check fails the bad case as expected"

# GDS, the kit's cell layouts merged in by the platform's layer map
gds: $(FLOW)/final.gds

$(FLOW)/final.gds: $(FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) > $(FLOW)/gds.log 2>&1 \
		|| (tail -20 $(FLOW)/gds.log; exit 1)
	grep "^gds:" $(FLOW)/gds.log

# picture of the routed design, kept in runs/
layout-picture: $(FLOW)/final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(FLOW)/layout.png openroad -exit flow/layout_picture.tcl \
		> $(FLOW)/layout_picture.log 2>&1 || (tail -20 $(FLOW)/layout_picture.log; exit 1)
	cp $(FLOW)/layout.png runs/layout.png

# macros, channels and cell density of the routed design without wires, kept in runs/
.PHONY: floorplan-picture
floorplan-picture: $(FLOW)/final.def flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/floorplan_picture.py -rd def_file=$< -rd image=$(FLOW)/floorplan.png \
		> $(FLOW)/floorplan_picture.log 2>&1 || (tail -20 $(FLOW)/floorplan_picture.log; exit 1)
	cp $(FLOW)/floorplan.png runs/floorplan.png

# insertion, skew and clock slew on the final layout at every corner and mode
CLOCK_LIMITS = MAX_INSERTION=380 MAX_SKEW=60 MAX_SLEW=70
CLOCK_LAYOUT ?= $(FLOW)
CLOCK_SDC_DIR ?= constraints
# sessions at a time, about 2 GB each on the grade; make signoff runs three beside a sign-off
CLOCK_JOBS ?= 6
CLOCK_VIEWS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(CLOCK_LAYOUT)/clock/$(mode)_$(corner).txt))

clock-report: $(CLOCK_LAYOUT)/final.def $(CLOCK_LAYOUT)/final.spef scripts/clock_report.tcl
	@mkdir -p $(CLOCK_LAYOUT)/clock; status=0; started=0; \
	for view in $(CLOCK_VIEWS); do \
		name=$$(basename $$view .txt); mode=$${name%_*}; corner=$${name#*_}; \
		DEF=$(CLOCK_LAYOUT)/final.def SPEF=$(CLOCK_LAYOUT)/final.spef CORNER=$$corner MODE=$$mode \
			SDC=$(CLOCK_SDC_DIR)/sre_$$mode.sdc REPORT=$$view $(CLOCK_LIMITS) openroad -exit scripts/clock_report.tcl \
			> $(CLOCK_LAYOUT)/clock/$$name.log 2>&1 & \
		started=$$((started + 1)); \
		if [ $$started -ge $(CLOCK_JOBS) ]; then \
			for job in $$(jobs -p); do wait $$job || status=1; done; started=0; \
		fi; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for view in $(CLOCK_VIEWS); do test -s $$view || { echo "no report: $$view"; status=1; }; done; \
	cat $(CLOCK_VIEWS); exit $$status

# the same measurement against a skew limit below what the layout has, which must fail
clock-report-fails: $(FLOW)/final.def $(FLOW)/final.spef scripts/clock_report.tcl
	@mkdir -p $(FLOW)/clock; \
	DEF=$(FLOW)/final.def SPEF=$(FLOW)/final.spef CORNER=SS MODE=func SDC=constraints/sre_func.sdc \
		REPORT=$(FLOW)/clock/bad.txt MAX_INSERTION=380 MAX_SKEW=1 MAX_SLEW=70 \
		openroad -exit scripts/clock_report.tcl > $(FLOW)/clock/bad.log 2>&1 \
		&& { echo "the clock report passed a skew limit of 1 ps"; exit 1; }; \
	grep -F "FAIL func SS core_clk skew" $(FLOW)/clock/bad.txt && echo "the clock report fails a skew limit of 1 ps as expected"

# sign-off: the command's whole run and the project's own checks on the base, then on the ECO, then on the next
# stepping's functional ECO, then on the 1.6 GHz grade and its metal-only stepping, whose start must match its
# digests first; add further checks to OWN_CHECKS. SIGNOFF_FLAGS passes --record or --release, and
# FAST_SIGNOFF_FLAGS and METAL_SIGNOFF_FLAGS the grade's and the stepping's own, which default to the same.
# One sign-off runs at a time (about 31 GB at its peak). The own checks of each database run beside the next
# database's sign-off with three clock-report sessions at a time, and the grade's own checks and then the hand-off
# checks beside the stepping's sign-off; their output follows each sign-off's. Used memory is logged every 30 s in
# build/signoff/memory.log, the steps' start times in build/signoff/steps.log, and the peak is printed at the end.
OWN_CHECKS = clock-report check-floorplan check-scan check-fourstate check-cell-mix check-eco check-async-fanout
SIGNOFF_FLAGS ?=
FAST_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
METAL_SIGNOFF_FLAGS ?= $(FAST_SIGNOFF_FLAGS)
SIGNOFF_LOG = build/signoff
BESIDE = $(MAKE) --no-print-directory -k CLOCK_JOBS=3
own-checks: $(OWN_CHECKS)

signoff: $(FLOW)/final.gds $(FLOW)/final.def $(ECO)/final.gds $(ECO)/final.def eco-sdc $(ECO2)/final.gds \
		$(ECO2)/final.def eco2-sources eco2-bench-sources $(FAST_ECO)/final.gds $(FAST_ECO)/final.def fast-sdc \
		$(METAL)/final.gds $(METAL)/final.def metal-sources metal-bench-sources metal-synth views
	@mkdir -p $(SIGNOFF_LOG); : > $(SIGNOFF_LOG)/steps.log; status=0; \
	scripts/memory_log.sh $$$$ $(SIGNOFF_LOG)/memory.log 30 & \
	step() { echo "$$(date -u +%H:%M:%S) $$1" >> $(SIGNOFF_LOG)/steps.log; echo "make signoff: $$1"; }; \
	step "digests of the released databases"; \
	$(MAKE) --no-print-directory check-released || status=1; \
	step "sign-off of sre"; \
	signoff run signoff/sre.toml --out build/signoff/sre -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	step "sign-off of sre_eco, own checks of sre beside it"; \
	$(BESIDE) own-checks > $(SIGNOFF_LOG)/own_sre.log 2>&1 & own=$$!; \
	signoff run signoff/sre_eco.toml --out build/signoff/sre_eco -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; cat $(SIGNOFF_LOG)/own_sre.log; \
	step "sign-off of sre_eco2, own checks of sre_eco beside it"; \
	$(BESIDE) own-checks-eco > $(SIGNOFF_LOG)/own_sre_eco.log 2>&1 & own=$$!; \
	signoff run signoff/sre_eco2.toml --out build/signoff/sre_eco2 -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; cat $(SIGNOFF_LOG)/own_sre_eco.log; \
	step "sign-off of sre_1600, own checks of sre_eco2 beside it"; \
	$(BESIDE) own-checks-eco2 > $(SIGNOFF_LOG)/own_sre_eco2.log 2>&1 & own=$$!; \
	signoff run signoff/sre_1600.toml --out build/signoff/sre_1600 -j $(THREADS) $(FAST_SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; cat $(SIGNOFF_LOG)/own_sre_eco2.log; \
	step "digests of the grade"; \
	$(MAKE) --no-print-directory check-held || status=1; \
	step "sign-off of sre_1600_metal, own checks of sre_1600 and hand-off checks beside it"; \
	{ beside=0; $(BESIDE) own-checks-fast > $(SIGNOFF_LOG)/own_sre_1600.log 2>&1 || beside=1; \
		echo "$$(date -u +%H:%M:%S) hand-off checks beside the sign-off of sre_1600_metal" >> $(SIGNOFF_LOG)/steps.log; \
		$(BESIDE) check-hand-off > $(SIGNOFF_LOG)/hand_off.log 2>&1 || beside=1; exit $$beside; } & own=$$!; \
	signoff run signoff/sre_1600_metal.toml --out build/signoff/sre_1600_metal -j $(THREADS) $(METAL_SIGNOFF_FLAGS) \
		|| status=1; \
	wait $$own || status=1; cat $(SIGNOFF_LOG)/own_sre_1600.log $(SIGNOFF_LOG)/hand_off.log; \
	step "own checks of sre_1600_metal"; \
	$(MAKE) --no-print-directory -k own-checks-metal check-held-m1 || status=1; \
	step "end"; \
	python3 scripts/memory_peak.py $(SIGNOFF_LOG)/memory.log --steps $(SIGNOFF_LOG)/steps.log || status=1; \
	exit $$status

# the views of all four databases against sign-off, the lite clock's offset bound and flat timing
check-hand-off: check-views check-lite-offset check-models

# timing summaries of both databases from the sign-off runs of make signoff and the clock reports, kept in runs/;
# BASE_RUN, ECO_RUN and ECO2_RUN name the runs in the summaries' text
BASE_RUN ?= the base's sign-off in make signoff
ECO_RUN ?= the ECO's sign-off in make signoff
ECO2_RUN ?= the functional ECO's sign-off in make signoff
FAST_RUN ?= the 1.6 GHz grade's sign-off in make signoff
METAL_RUN ?= the metal-only stepping's sign-off in make signoff
timing-summary: scripts/timing_summary.py
	python3 scripts/timing_summary.py --signoff build/signoff/sre --clock $(FLOW)/clock \
		--title "Timing summary of the base database" --run "$(BASE_RUN)" \
		--note "The flow reads hold at FF some ps better than sign-off, on port paths alone: see hold_gap.rst." \
		> runs/timing_base.rst.new && mv runs/timing_base.rst.new runs/timing_base.rst
	python3 scripts/timing_summary.py --signoff build/signoff/sre_eco --clock $(ECO)/clock \
		--title "Timing summary of the ECO database" --run "$(ECO_RUN)" \
		> runs/timing_eco.rst.new && mv runs/timing_eco.rst.new runs/timing_eco.rst
	$(MAKE) --no-print-directory timing-summary-eco2 timing-summary-1600 timing-summary-metal

timing-summary-1600: scripts/timing_summary.py
	python3 scripts/timing_summary.py --signoff build/signoff/sre_1600 --clock $(FAST_ECO)/clock \
		--title "Timing summary of the 1.6 GHz grade" --run "$(FAST_RUN)" \
		> runs/timing_1600.rst.new && mv runs/timing_1600.rst.new runs/timing_1600.rst

timing-summary-metal: scripts/timing_summary.py
	python3 scripts/timing_summary.py --signoff build/signoff/sre_1600_metal --clock $(METAL)/clock \
		--title "Timing summary of the 1.6 GHz grade's metal-only stepping" --run "$(METAL_RUN)" \
		> runs/timing_1600_metal.rst.new && mv runs/timing_1600_metal.rst.new runs/timing_1600_metal.rst

timing-summary-eco2: scripts/timing_summary.py
	python3 scripts/timing_summary.py --signoff build/signoff/sre_eco2 --clock build/eco2/clock \
		--title "Timing summary of the functional ECO database" --run "$(ECO2_RUN)" \
		> runs/timing_eco2.rst.new && mv runs/timing_eco2.rst.new runs/timing_eco2.rst

# layout picture; openroad reads the DEF
picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
		|| (tail -20 $(FLOW)/picture.log; exit 1)

# floorplan and scan targets on the placed design, and the same check seen to fail on a bad case
check-floorplan: $(FLOW)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/placed.def --flow flow

check-floorplan-fails:
	@mkdir -p $(FLOW); case=tests/cases/floorplan_bad; \
	python3 scripts/check_floorplan.py --floorplan $$case/layout.def --placed $$case/layout.def \
		--flow $$case/flow > $(FLOW)/check_bad.txt 2>&1 && { echo "the check passed a bad case"; exit 1; }; \
	$(call expected_lines,$$case,$(FLOW)/check_bad.txt)

# sign-off's early checks on the placed layout
early: $(FLOW)/placed.def
	signoff run signoff/sre.toml --early $(FLOW)/placed.def --out $(FLOW)/early -j $(THREADS)

# equivalence of the routed netlist with the RTL, scan held off and its outputs set aside
EQ_NETLIST ?= $(FLOW)/route.v
EQ_DIR ?= $(FLOW)/eq
EQ_SOURCES ?= $(SYNTH_SOURCES)
EQ_STAGES ?= $(FLOW)/synth/stages

eq: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call reference,$(EQ_DIR)/in/ref.v,$(TOP),$(SLOW_LIBS),$(EQ_SOURCES)) > $(EQ_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQ_DIR)/ref.log; exit 1)
	python3 scripts/remove_outputs.py $(EQ_NETLIST) scan_out > $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(call prove,$(EQ_DIR),$(SLOW_LIBS)) > $(EQ_DIR)/run.log 2>&1 || (tail -30 $(EQ_DIR)/run.log; exit 1)
	tail -5 $(EQ_DIR)/run.log

# the model's own tests, then the sign-off command's checks of the RTL and the bench
function:
	python3 -m pytest -q model
	signoff run signoff/sre.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(THREADS)

# the next stepping's patched RTL and bench; its mutants run in its sign-off only, to keep CI near half an hour
function-eco2: eco2-sources eco2-bench-sources
	signoff run signoff/sre_eco2.toml --only design,bench,coverage --out build/signoff/function_eco2 -j $(THREADS)

# three branches side by side at pinned thread counts, after the shared patched sources and constraints; the
# grade's branch runs at the 8 threads of make signoff, because its closed layout must match its digest before the
# metal-only stepping is built, and a layout repeats exactly only at the thread count that made it
CI_FUNCTION = function function-eco2 check-chain-notes checks-fail check-floorplan-fails check-route-fails \
	check-held-m1-fails
CI_BASE = place check-async-fanout-synth check-floorplan early route eq eco check-eco-changes eq-eco eco2 check-eco2-changes eq-eco2 \
	check-released-fails
CI_FAST = fast-eco check-spares-fast fast-early eq-fast metal metal-check-route eq-metal

.PHONY: ci-function ci-base ci-fast

ci:
	@mkdir -p build
	$(MAKE) --no-print-directory eco2-sources eco2-bench-sources eco-sdc fast-sdc metal-sources
	$(MAKE) --no-print-directory -j3 ci-function ci-base ci-fast

ci-function:
	$(MAKE) --no-print-directory -j1 THREADS=4 $(CI_FUNCTION) > build/ci_function.log 2>&1 || (tail -40 build/ci_function.log; exit 1)
	grep -E "^SIGNOFF|^the check" build/ci_function.log

ci-base:
	$(MAKE) --no-print-directory -j1 THREADS=4 $(CI_BASE) > build/ci_base.log 2>&1 || (tail -40 build/ci_base.log; exit 1)
	grep -E "^SIGNOFF|^route:|^eco:|^check_route|^pass eco|Verdict" build/ci_base.log

ci-fast:
	$(MAKE) --no-print-directory -j1 THREADS=8 $(CI_FAST) > build/ci_fast.log 2>&1 || (tail -40 build/ci_fast.log; exit 1)
	grep -E "^SIGNOFF|^route:|^metal:|^check_route|^pass spares|Verdict" build/ci_fast.log

clean:
	rm -rf $(FLOW)

include scripts/checks.mk scripts/views.mk scripts/models.mk tools/checks.mk eco/eco.mk eco2/eco2.mk fast/fast.mk \
	metal/metal.mk metal/layout.mk scripts/held_m1.mk

# the released databases of release 1.1 and the 1.6 GHz grade's base layers, rebuilt byte for byte: the digests of
# their DEFs and netlists, as released-digests wrote them from a build of the release, against the files just
# built, and a bad digest that must fail. The GDS files are left out, because each holds the time it was written.
.PHONY: released-digests check-released check-released-fails

RELEASED_FILES = $(FLOW)/final.def $(ECO)/final.def $(ECO2)/final.def $(FLOW)/final.v $(ECO)/final.v $(ECO2)/final.v \
	$(FAST_ECO)/final.def $(FAST_ECO)/final.v

released-digests: $(RELEASED_FILES)
	sha256sum $^ > runs/released.sha256

check-released: $(RELEASED_FILES)
	sha256sum --strict -c runs/released.sha256

check-released-fails: $(RELEASED_FILES)
	@mkdir -p $(CHECKS)/cases
	@case=tests/cases/checks/released_bad; report=$(CHECKS)/cases/released_bad.txt; \
	if sha256sum --strict -c $$case/released.sha256 > $$report 2>&1; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)
