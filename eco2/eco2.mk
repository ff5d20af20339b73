# the next stepping: member A's extrinsic limited in the stripe combiner, as a functional ECO on the routed ECO database
ECO2_RTL = $(patsubst rtl/%,$(ECO2)/rtl/%,$(RTL))
ECO2_SYNTH_SOURCES = $(filter-out %/fakeram7_64x256.sv,$(ECO2_RTL))

.PHONY: eco2-sources eco2-synth

eco2-sources: $(ECO2)/rtl.stamp

# released RTL with the stepping's patch, in a copy
$(ECO2)/rtl.stamp: $(RTL) eco2/rtl.patch
	rm -rf $(ECO2)/rtl && mkdir -p $(ECO2)/rtl
	cp $(RTL) $(ECO2)/rtl/
	patch --quiet -p0 -d $(ECO2) < eco2/rtl.patch
	sha256sum $^ | sed 's| .*/| |' > $@

$(ECO2_RTL): $(ECO2)/rtl.stamp

# synthesis of the patched RTL with the frozen script and constraints
eco2-synth: $(ECO2)/synth/sre.v

$(ECO2)/synth.stamp: $(ECO2)/rtl.stamp tools/synth.tcl constraints/sre_func.sdc FORCE
	$(stamp)

$(ECO2)/synth/sre.v: $(ECO2)/synth.stamp
	rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	$(call synthesize,$(ECO2)/synth,constraints/sre_func.sdc,$(TOP),$(ECO2_SYNTH_SOURCES)) \
		> $(ECO2)/synth/synth.log 2>&1 || (tail -20 $(ECO2)/synth/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(ECO2)/synth/synth.log

include eco2/bench.mk eco2/functional.mk

# equivalence of a netlist of the stepping with the patched RTL
EQ2_NETLIST ?= $(ECO2)/final.v
EQ2_DIR ?= $(ECO2)/eq

.PHONY: eq-eco2
eq-eco2: $(EQ2_NETLIST) $(ECO2)/synth/sre.v
	$(MAKE) --no-print-directory EQ_NETLIST=$(EQ2_NETLIST) EQ_DIR=$(EQ2_DIR) EQ_SOURCES="$(ECO2_SYNTH_SOURCES)" \
		EQ_STAGES=$(ECO2)/synth/stages eq

# timing and transition repair at the ECO's limits on the patched database, with the ECO's stages and constraints
ECO2_ENV = THREADS=$(THREADS) OUT=$(ECO2) HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO2_COMMON = flow/corners.tcl flow/constraints.tcl flow/report.tcl $(ECO)/sre_func.sdc

.PHONY: eco2 eco2-gds

eco2: $(ECO2)/final.def
eco2-gds: $(ECO2)/final.gds

$(ECO2)/repair.stamp: eco/eco.tcl $(ECO2_COMMON) $(ECO2)/patched.odb FORCE
	$(stamp)
$(ECO2)/hold_func.stamp: eco/eco_hold.tcl $(ECO2_COMMON) $(ECO2)/repair.odb FORCE
	$(stamp)
$(ECO2)/hold_shift.stamp: eco/eco_hold.tcl $(ECO2_COMMON) $(ECO)/sre_shift.sdc $(ECO2)/hold_func.odb FORCE
	$(stamp)
$(ECO2)/slew.stamp: eco/extract.tcl eco/eco_slew.tcl $(ECO2_COMMON) $(ECO2)/hold_shift.odb FORCE
	$(stamp)
$(ECO2)/final.stamp: eco/eco_finish.tcl $(ECO2_COMMON) $(ECO2)/slew.odb FORCE
	$(stamp)

$(ECO2)/repair.odb: $(ECO2)/repair.stamp
	rm -f $(ECO2)/locked.txt
	$(ECO2_ENV) START=$(ECO2)/patched.odb SDC=$(ECO)/sre_func.sdc STAGE=repair $(call layout,eco/eco.tcl) \
		> $(ECO2)/repair.log 2>&1 || (tail -20 $(ECO2)/repair.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(ECO2)/repair.log

$(ECO2)/hold_func.odb: $(ECO2)/hold_func.stamp
	$(ECO2_ENV) START=$(ECO2)/repair.odb SDC=$(ECO)/sre_func.sdc SCAN_EN=0 STAGE=hold_func \
		$(call layout,eco/eco_hold.tcl) > $(ECO2)/hold_func.log 2>&1 || (tail -20 $(ECO2)/hold_func.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(ECO2)/hold_func.log

$(ECO2)/hold_shift.odb: $(ECO2)/hold_shift.stamp
	$(ECO2_ENV) START=$(ECO2)/hold_func.odb SDC=$(ECO)/sre_shift.sdc SCAN_EN=1 STAGE=hold_shift \
		$(call layout,eco/eco_hold.tcl) > $(ECO2)/hold_shift.log 2>&1 || (tail -20 $(ECO2)/hold_shift.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(ECO2)/hold_shift.log

# the extractor runs in OpenROAD, which reads the layout as DEF
$(ECO2)/slew.odb: $(ECO2)/slew.stamp
	DEF=$(ECO2)/hold_shift.def SPEF=$(ECO2)/hold_shift.spef openroad -exit eco/extract.tcl > $(ECO2)/extract.log 2>&1 \
		|| (tail -20 $(ECO2)/extract.log; exit 1)
	$(ECO2_ENV) START=$(ECO2)/hold_shift.odb SPEF=$(ECO2)/hold_shift.spef SDC=$(ECO)/sre_func.sdc STAGE=slew \
		$(call layout,eco/eco_slew.tcl) > $(ECO2)/slew.log 2>&1 || (tail -20 $(ECO2)/slew.log; exit 1)
	grep -E "^eco:" $(ECO2)/slew.log

$(ECO2)/final.def: $(ECO2)/final.stamp
	$(ECO2_ENV) START=$(ECO2)/slew.odb SDC=$(ECO)/sre_func.sdc $(call layout,eco/eco_finish.tcl) \
		> $(ECO2)/final.log 2>&1 || (tail -20 $(ECO2)/final.log; exit 1)
	grep "^eco:" $(ECO2)/final.log
	python3 scripts/check_route.py --design sre_eco2 --stage eco --log $(ECO2)/final.log --pending tb/pending

$(ECO2)/final.v $(ECO2)/final.spef $(ECO2)/final.odb: $(ECO2)/final.def

$(ECO2)/final.gds: $(ECO2)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) > $(ECO2)/gds.log 2>&1 \
		|| (tail -20 $(ECO2)/gds.log; exit 1)
	grep "^gds:" $(ECO2)/gds.log

# cells added, removed and resized against the ECO database, at most 3% of its cells
.PHONY: check-eco2-changes own-checks-eco2
check-eco2-changes: $(ECO)/final.def $(ECO2)/final.def scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(ECO)/final.def --eco $(ECO2)/final.def --removed $(ECO2)/removed.txt

# the project's own checks on the stepping's layout
ECO2_CHECKS = CHECKS=build/checks_eco2 CHECK_NETLIST=$(ECO2)/final.v CHECK_DEF=$(ECO2)/final.def \
	CHECK_SPEF=$(ECO2)/final.spef CLOCK_LAYOUT=$(ECO2) CLOCK_SDC_DIR=$(ECO) FOURSTATE_RTL="$(ECO2_RTL)" \
	CHECK_CHAINS=doc/chains/eco2.txt

own-checks-eco2: $(ECO2)/final.def eco-sdc
	$(MAKE) --no-print-directory -k $(ECO2_CHECKS) clock-report check-scan check-fourstate check-cell-mix \
		check-async-fanout check-eco2-changes eq-eco2
