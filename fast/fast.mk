# the 1.6 GHz speed grade of the next stepping, sre_1600: the patched RTL synthesized and laid out afresh at a
# core period of 625 ps, on the released floorplan, with the flow's own stages. What differs from the base is set
# here and in fast/, each with its reason.
# the grade's pins, bounds and repair settings reach the flow's stages by name; the pins come from the released
# base's floorplan
FAST_SETTINGS = fast/pins.tcl fast/bounds.tcl tools/fast_repair.tcl
FAST_ENV = THREADS=$(THREADS) SDC=$(FAST)/sre_func.sdc OUT=$(FAST) PIN_SETTINGS=fast/pins.tcl \
	PIN_DEF=$(FLOW)/floorplan.def PLACE_BOUNDS=fast/bounds.tcl REPAIR_SETTINGS=tools/fast_repair.tcl
FAST_COMMON = flow/libraries.tcl flow/constraints.tcl $(FAST)/sre_func.sdc $(FAST_SETTINGS)
FAST_LATE = flow/corners.tcl flow/constraints.tcl flow/report.tcl $(FAST)/sre_func.sdc $(FAST_SETTINGS)

.PHONY: fast-sdc fast-synth fast-spares fast-place fast-cts fast-groute fast-route fast fast-gds

fast-sdc: $(FAST)/sre_func.sdc $(FAST)/sre_shift.sdc
fast-synth: $(FAST)/synth/sre.v
fast-spares: $(FAST)/spares.odb
fast-place: $(FAST)/placed.odb
fast-cts: $(FAST)/cts.odb
fast-groute: $(FAST)/global_route.odb
fast-route: $(FAST)/route.odb
fast: $(FAST)/final.def
fast-gds: $(FAST)/final.gds

# constraints: the next stepping's SDC (hold uncertainty 10 ps, data transition 90 ps) at the grade's period;
# shift mode keeps the next stepping's SDC as it is, since the tester's clock does not change
$(FAST)/sre_func.sdc: $(ECO)/sre_func.sdc fast/sre_func.sdc.patch
	@mkdir -p $(@D)
	patch --quiet -o - $< fast/sre_func.sdc.patch > $@.new && mv $@.new $@

$(FAST)/sre_shift.sdc: $(ECO)/sre_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# synthesis of the patched RTL at the grade's constraints, at high effort, since the estimate at the default
# effort missed 625 ps by 20 ps
$(FAST)/synth.stamp: $(ECO2)/rtl.stamp tools/synth.tcl $(FAST)/sre_func.sdc FORCE
	$(stamp)

$(FAST)/synth/sre.v: $(FAST)/synth.stamp
	rm -rf $(FAST)/synth && mkdir -p $(FAST)/synth
	SYNTH_EFFORT=high $(call synthesize,$(FAST)/synth,$(FAST)/sre_func.sdc,$(TOP),$(ECO2_SYNTH_SOURCES)) \
		> $(FAST)/synth/synth.log 2>&1 || (tail -20 $(FAST)/synth/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(FAST)/synth/synth.log

$(FAST)/synth/units.txt: $(FAST)/synth/sre.v scripts/count_cells.py
	python3 scripts/count_cells.py $< $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --depth 2 > $@

# placement: the base's stages on the released floorplan
$(FAST)/floorplan.stamp: flow/floorplan.tcl $(FAST_COMMON) $(FAST)/synth/sre.v $(FLOW)/floorplan.def FORCE
	$(stamp)
$(FAST)/grid.stamp: flow/grid.tcl $(FAST_COMMON) $(FAST)/floorplan.odb FORCE
	$(stamp)
$(FAST)/scan.stamp: flow/scan_swap.tcl $(FAST_COMMON) $(FAST)/grid.odb FORCE
	$(stamp)
$(FAST)/global.stamp: flow/global_place.tcl $(FAST_COMMON) $(FAST)/scan.odb FORCE
	$(stamp)
$(FAST)/spares.stamp: fast/spares.tcl $(FAST_COMMON) $(FAST)/global.odb FORCE
	$(stamp)
$(FAST)/stitched.stamp: flow/scan_stitch.tcl $(FAST_COMMON) $(FAST)/spares.odb FORCE
	$(stamp)
$(FAST)/placed.stamp: flow/detail_place.tcl $(FAST_COMMON) $(FAST)/stitched.odb FORCE
	$(stamp)

$(FAST)/floorplan.odb: $(FAST)/floorplan.stamp
	$(FAST_ENV) NETLIST=$(FAST)/synth/sre.v $(call layout,flow/floorplan.tcl) > $(FAST)/floorplan.log 2>&1 \
		|| (tail -20 $(FAST)/floorplan.log; exit 1)
	grep -E "^(floorplan|pins):" $(FAST)/floorplan.log

$(FAST)/grid.odb: $(FAST)/grid.stamp
	$(FAST_ENV) $(call layout,flow/grid.tcl) > $(FAST)/grid.log 2>&1 || (tail -20 $(FAST)/grid.log; exit 1)

$(FAST)/scan.odb: $(FAST)/scan.stamp
	$(FAST_ENV) $(call layout,flow/scan_swap.tcl) > $(FAST)/scan.log 2>&1 || (tail -20 $(FAST)/scan.log; exit 1)
	grep "^scan swap:" $(FAST)/scan.log

$(FAST)/global.odb: $(FAST)/global.stamp
	$(FAST_ENV) $(call layout,flow/global_place.tcl) > $(FAST)/global.log 2>&1 \
		|| (tail -20 $(FAST)/global.log; exit 1)

# spare groups go in after global placement, ahead of the chains, so that their flip-flops are stitched
$(FAST)/spares.odb: $(FAST)/spares.stamp
	$(FAST_ENV) $(call layout,fast/spares.tcl) > $(FAST)/spares.log 2>&1 || (tail -20 $(FAST)/spares.log; exit 1)
	grep "^spares: [0-9]* groups" $(FAST)/spares.log

$(FAST)/stitched.odb: $(FAST)/stitched.stamp
	$(FAST_ENV) STITCH_FROM=$(FAST)/spares.odb $(call layout,flow/scan_stitch.tcl) > $(FAST)/stitch.log 2>&1 \
		|| (tail -20 $(FAST)/stitch.log; exit 1)
	grep "^scan stitch: chain" $(FAST)/stitch.log

$(FAST)/placed.odb: $(FAST)/placed.stamp
	$(FAST_ENV) $(call layout,flow/detail_place.tcl) > $(FAST)/place.log 2>&1 \
		|| (tail -20 $(FAST)/place.log; exit 1)
	grep -E "^(wns|tns|Design area|placed:)" $(FAST)/place.log

$(FAST)/floorplan.def: $(FAST)/floorplan.odb
$(FAST)/placed.def $(FAST)/placed.v: $(FAST)/placed.odb

# clock tree and routing
$(FAST)/cts.stamp: flow/cts.tcl flow/clock_nets.tcl $(FAST_LATE) $(FAST)/placed.odb FORCE
	$(stamp)
$(FAST)/global_route.stamp: flow/global_route.tcl $(FAST_LATE) $(FAST)/cts.odb FORCE
	$(stamp)
$(FAST)/route.stamp: flow/detail_route.tcl $(FAST_LATE) $(FAST)/global_route.odb FORCE
	$(stamp)
$(FAST)/final.stamp: flow/finish.tcl $(FAST_LATE) $(FAST)/route.odb FORCE
	$(stamp)

$(FAST)/cts.odb: $(FAST)/cts.stamp
	$(FAST_ENV) $(call layout,flow/cts.tcl) > $(FAST)/cts.log 2>&1 || (tail -20 $(FAST)/cts.log; exit 1)
	grep -E "^cts: (slow|fast|[0-9]+ (cells|buffers))" $(FAST)/cts.log

$(FAST)/global_route.odb: $(FAST)/global_route.stamp
	$(FAST_ENV) $(call layout,flow/global_route.tcl) > $(FAST)/global_route.log 2>&1 \
		|| (tail -20 $(FAST)/global_route.log; exit 1)
	grep -E "^global_route:|GRT-9011|^Total " $(FAST)/global_route.log | tail -6

$(FAST)/route.odb: $(FAST)/route.stamp
	$(FAST_ENV) $(call layout,flow/detail_route.tcl) > $(FAST)/route.log 2>&1 || (tail -20 $(FAST)/route.log; exit 1)
	grep "^route:" $(FAST)/route.log

$(FAST)/final.def: $(FAST)/final.stamp
	$(FAST_ENV) $(call layout,flow/finish.tcl) > $(FAST)/final.log 2>&1 || (tail -20 $(FAST)/final.log; exit 1)
	grep "^final:" $(FAST)/final.log

$(FAST)/route.def $(FAST)/route.v: $(FAST)/route.odb
$(FAST)/final.v $(FAST)/final.spef $(FAST)/final.odb: $(FAST)/final.def

$(FAST)/final.gds: $(FAST)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) > $(FAST)/gds.log 2>&1 \
		|| (tail -20 $(FAST)/gds.log; exit 1)
	grep "^gds:" $(FAST)/gds.log

# closing stages on the routed database: SLVT cells with slack to spare go back to LVT, the delay cells that setup
# repair took as buffers become buffers, then the ECO's own stages at the grade's constraints, for the slews that
# sign-off's extraction still finds over 90 ps and for hold. Setup repair at global route leaves SLVT near the 25%
# limit (25.3% in one run), so the swap aims at 20%. It takes only cells with 40 ps of setup slack and repairs the
# failing ends to 10 ps, and hold is repaired to 3 ps over the 10 ps uncertainty, because sign-off read setup
# +0.4 ps and hold +0.3 ps where the flow read +6.0 ps and +1.6 ps with 30 ps, 3 ps and the ECO's 1 ps.
FAST_HOLD_MARGIN ?= 3
FAST_ECO_ENV = $(FAST_ENV) OUT=$(FAST_ECO) HOLD_MARGIN=$(FAST_HOLD_MARGIN)
FAST_VT = SLVT_AIM=20 SWAP_SLACK=40 SETUP_AIM=10

.PHONY: fast-eco

fast-eco: $(FAST_ECO)/final.def

$(FAST_ECO)/vt.stamp: fast/vt_recover.tcl fast/fast.mk $(FAST_LATE) $(FAST)/final.def FORCE
	$(stamp)
$(FAST_ECO)/buffers.stamp: fast/delay_cells.tcl $(FAST_LATE) $(FAST_ECO)/vt.odb FORCE
	$(stamp)
$(FAST_ECO)/repair.stamp: eco/eco.tcl $(FAST_LATE) $(FAST_ECO)/buffers.odb FORCE
	$(stamp)
$(FAST_ECO)/hold_func.stamp: eco/eco_hold.tcl $(FAST_LATE) $(FAST_ECO)/repair.odb FORCE
	$(stamp)
$(FAST_ECO)/hold_shift.stamp: eco/eco_hold.tcl $(FAST_LATE) $(FAST)/sre_shift.sdc $(FAST_ECO)/hold_func.odb FORCE
	$(stamp)
$(FAST_ECO)/slew.stamp: eco/extract.tcl eco/eco_slew.tcl $(FAST_LATE) $(FAST_ECO)/hold_shift.odb FORCE
	$(stamp)
$(FAST_ECO)/final.stamp: eco/eco_finish.tcl $(FAST_LATE) $(FAST_ECO)/slew.odb FORCE
	$(stamp)

$(FAST_ECO)/vt.odb: $(FAST_ECO)/vt.stamp
	$(FAST_ECO_ENV) $(FAST_VT) START=$(FAST)/final.odb $(call layout,fast/vt_recover.tcl) \
		> $(FAST_ECO)/vt.log 2>&1 || (tail -20 $(FAST_ECO)/vt.log; exit 1)
	grep "^vt:" $(FAST_ECO)/vt.log

$(FAST_ECO)/buffers.odb: $(FAST_ECO)/buffers.stamp
	rm -f $(FAST_ECO)/locked.txt
	$(FAST_ECO_ENV) START=$(FAST_ECO)/vt.odb $(call layout,fast/delay_cells.tcl) \
		> $(FAST_ECO)/buffers.log 2>&1 || (tail -20 $(FAST_ECO)/buffers.log; exit 1)
	grep "^delay cells:" $(FAST_ECO)/buffers.log

$(FAST_ECO)/repair.odb: $(FAST_ECO)/repair.stamp
	$(FAST_ECO_ENV) START=$(FAST_ECO)/buffers.odb STAGE=repair $(call layout,eco/eco.tcl) \
		> $(FAST_ECO)/repair.log 2>&1 || (tail -20 $(FAST_ECO)/repair.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(FAST_ECO)/repair.log

$(FAST_ECO)/hold_func.odb: $(FAST_ECO)/hold_func.stamp
	$(FAST_ECO_ENV) START=$(FAST_ECO)/repair.odb SCAN_EN=0 STAGE=hold_func $(call layout,eco/eco_hold.tcl) \
		> $(FAST_ECO)/hold_func.log 2>&1 || (tail -20 $(FAST_ECO)/hold_func.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(FAST_ECO)/hold_func.log

$(FAST_ECO)/hold_shift.odb: $(FAST_ECO)/hold_shift.stamp
	$(FAST_ECO_ENV) START=$(FAST_ECO)/hold_func.odb SDC=$(FAST)/sre_shift.sdc SCAN_EN=1 STAGE=hold_shift \
		$(call layout,eco/eco_hold.tcl) > $(FAST_ECO)/hold_shift.log 2>&1 || (tail -20 $(FAST_ECO)/hold_shift.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(FAST_ECO)/hold_shift.log

# the extractor runs in OpenROAD, which reads the layout as DEF
$(FAST_ECO)/slew.odb: $(FAST_ECO)/slew.stamp
	DEF=$(FAST_ECO)/hold_shift.def SPEF=$(FAST_ECO)/hold_shift.spef openroad -exit eco/extract.tcl \
		> $(FAST_ECO)/extract.log 2>&1 || (tail -20 $(FAST_ECO)/extract.log; exit 1)
	$(FAST_ECO_ENV) START=$(FAST_ECO)/hold_shift.odb SPEF=$(FAST_ECO)/hold_shift.spef STAGE=slew \
		$(call layout,eco/eco_slew.tcl) > $(FAST_ECO)/slew.log 2>&1 || (tail -20 $(FAST_ECO)/slew.log; exit 1)
	grep -E "^eco:" $(FAST_ECO)/slew.log

$(FAST_ECO)/final.def: $(FAST_ECO)/final.stamp
	$(FAST_ECO_ENV) START=$(FAST_ECO)/slew.odb $(call layout,eco/eco_finish.tcl) \
		> $(FAST_ECO)/final.log 2>&1 || (tail -20 $(FAST_ECO)/final.log; exit 1)
	grep "^eco:" $(FAST_ECO)/final.log
	python3 scripts/check_route.py --design sre_1600 --stage eco --log $(FAST_ECO)/final.log --pending tb/pending

$(FAST_ECO)/final.v $(FAST_ECO)/final.spef $(FAST_ECO)/final.odb: $(FAST_ECO)/final.def

$(FAST_ECO)/final.gds: $(FAST_ECO)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) > $(FAST_ECO)/gds.log 2>&1 \
		|| (tail -20 $(FAST_ECO)/gds.log; exit 1)
	grep "^gds:" $(FAST_ECO)/gds.log

# cell density of the closed layout with the spare groups marked, kept in runs/
.PHONY: spares-picture

spares-picture: $(FAST_ECO)/final.def flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/floorplan_picture.py -rd def_file=$< -rd image=$(FAST_ECO)/spares.png \
		-rd mark=spare_
	cp $(FAST_ECO)/spares.png runs/spares.png

# router violations and negative slack of the routed grade, and sign-off's early checks on its placed design
.PHONY: fast-check-route fast-early eq-fast eq-fast-routed own-checks-fast check-floorplan-fast check-spares-fast

fast-check-route: $(FAST)/route.odb
	python3 scripts/check_route.py --design sre_1600 --log $(FAST)/route.log --pending tb/pending

fast-early: $(FAST)/placed.def
	signoff run signoff/sre_1600.toml --early $(FAST)/placed.def --out $(FAST)/early -j $(THREADS)

# equivalence of the grade's netlists with the patched RTL: the routed one in CI, the closed one in its checks
eq-fast-routed: $(FAST)/route.v $(FAST)/synth/sre.v
	$(MAKE) --no-print-directory EQ_NETLIST=$(FAST)/route.v EQ_DIR=$(FAST)/eq_routed \
		EQ_SOURCES="$(ECO2_SYNTH_SOURCES)" EQ_STAGES=$(FAST)/synth/stages eq

eq-fast: $(FAST_ECO)/final.v $(FAST)/synth/sre.v
	$(MAKE) --no-print-directory EQ_NETLIST=$(FAST_ECO)/final.v EQ_DIR=$(FAST_ECO)/eq \
		EQ_SOURCES="$(ECO2_SYNTH_SOURCES)" EQ_STAGES=$(FAST)/synth/stages eq

check-floorplan-fast: $(FAST)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(FAST)/floorplan.def --placed $(FAST)/placed.def --flow flow

# the specification's spare table (plan.rst, Spare cells): groups, cells, and spare flip-flops of each clock
FAST_SPARE_TABLE = --groups 66 --cells 908 --flops clk_core=132 --flops s_axil_aclk=50

# the project's own checks on the grade's closed layout
FAST_CHECKS = CHECKS=build/checks_fast CHECK_NETLIST=$(FAST_ECO)/final.v CHECK_DEF=$(FAST_ECO)/final.def \
	CHECK_SPEF=$(FAST_ECO)/final.spef CLOCK_LAYOUT=$(FAST_ECO) CLOCK_SDC_DIR=$(FAST) FOURSTATE_RTL="$(ECO2_RTL)" \
	CHECK_CHAINS=doc/chains/1600.txt SPARE_TABLE="$(FAST_SPARE_TABLE)"

# the spare table alone, in CI
check-spares-fast: $(FAST_ECO)/final.v
	$(MAKE) --no-print-directory $(FAST_CHECKS) check-spares

own-checks-fast: $(FAST_ECO)/final.def fast-sdc
	$(MAKE) --no-print-directory -k $(FAST_CHECKS) clock-report check-floorplan-fast check-scan check-fourstate \
		check-cell-mix check-async-fanout check-spares eq-fast
