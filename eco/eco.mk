# the ECO at 10 ps hold uncertainty and 90 ps data transition, on the routed base database
ECO_HOLD_MARGIN ?= 1
ECO_ENV = THREADS=$(THREADS) OUT=$(ECO) HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: eco eco-sdc eco-gds own-checks-eco check-eco-changes check-eco-changes-fails eq-eco

eco: $(ECO)/final.def
eco-gds: $(ECO)/final.gds
eco-sdc: $(ECO)/sre_func.sdc $(ECO)/sre_shift.sdc

# constraints: the frozen SDC with the ECO's patch
$(ECO)/sre_%.sdc: constraints/sre_%.sdc eco/sre_%.sdc.patch
	@mkdir -p $(@D)
	patch --quiet -o - $< eco/sre_$*.sdc.patch > $@.new && mv $@.new $@

# slews at both corners and hold, then hold at the fast corner alone in each mode, then the slews that the
# extractor's parasitics still find, then fill and views
ECO_COMMON = flow/corners.tcl flow/constraints.tcl flow/report.tcl $(ECO)/sre_func.sdc

$(ECO)/repair.stamp: eco/eco.tcl $(ECO_COMMON) $(FLOW)/final.def FORCE
	$(stamp)
$(ECO)/hold_func.stamp: eco/eco_hold.tcl $(ECO_COMMON) $(ECO)/repair.odb FORCE
	$(stamp)
$(ECO)/hold_shift.stamp: eco/eco_hold.tcl $(ECO_COMMON) $(ECO)/sre_shift.sdc $(ECO)/hold_func.odb FORCE
	$(stamp)
$(ECO)/slew.stamp: eco/extract.tcl eco/eco_slew.tcl $(ECO_COMMON) $(ECO)/hold_shift.odb FORCE
	$(stamp)
$(ECO)/final.stamp: eco/eco_finish.tcl $(ECO_COMMON) $(ECO)/slew.odb FORCE
	$(stamp)

$(ECO)/repair.odb: $(ECO)/repair.stamp
	rm -f $(ECO)/locked.txt
	$(ECO_ENV) START=$(FLOW)/final.odb SDC=$(ECO)/sre_func.sdc STAGE=repair $(call layout,eco/eco.tcl) \
		> $(ECO)/repair.log 2>&1 || (tail -20 $(ECO)/repair.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(ECO)/repair.log

$(ECO)/hold_func.odb: $(ECO)/hold_func.stamp
	$(ECO_ENV) START=$(ECO)/repair.odb SDC=$(ECO)/sre_func.sdc SCAN_EN=0 STAGE=hold_func \
		$(call layout,eco/eco_hold.tcl) > $(ECO)/hold_func.log 2>&1 || (tail -20 $(ECO)/hold_func.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(ECO)/hold_func.log

$(ECO)/hold_shift.odb: $(ECO)/hold_shift.stamp
	$(ECO_ENV) START=$(ECO)/hold_func.odb SDC=$(ECO)/sre_shift.sdc SCAN_EN=1 STAGE=hold_shift \
		$(call layout,eco/eco_hold.tcl) > $(ECO)/hold_shift.log 2>&1 || (tail -20 $(ECO)/hold_shift.log; exit 1)
	grep -E "^eco:|RCX-091[01]" $(ECO)/hold_shift.log

# the extractor runs in OpenROAD, which reads the layout as DEF
$(ECO)/slew.odb: $(ECO)/slew.stamp
	DEF=$(ECO)/hold_shift.def SPEF=$(ECO)/hold_shift.spef openroad -exit eco/extract.tcl > $(ECO)/extract.log 2>&1 \
		|| (tail -20 $(ECO)/extract.log; exit 1)
	$(ECO_ENV) START=$(ECO)/hold_shift.odb SPEF=$(ECO)/hold_shift.spef SDC=$(ECO)/sre_func.sdc STAGE=slew \
		$(call layout,eco/eco_slew.tcl) > $(ECO)/slew.log 2>&1 || (tail -20 $(ECO)/slew.log; exit 1)
	grep -E "^eco:" $(ECO)/slew.log

$(ECO)/final.def: $(ECO)/final.stamp
	$(ECO_ENV) START=$(ECO)/slew.odb SDC=$(ECO)/sre_func.sdc $(call layout,eco/eco_finish.tcl) \
		> $(ECO)/final.log 2>&1 || (tail -20 $(ECO)/final.log; exit 1)
	grep "^eco:" $(ECO)/final.log
	python3 scripts/check_route.py --design sre_eco --stage eco --log $(ECO)/final.log --pending tb/pending

$(ECO)/final.v $(ECO)/final.spef $(ECO)/final.odb: $(ECO)/final.def

$(ECO)/final.gds: $(ECO)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) > $(ECO)/gds.log 2>&1 \
		|| (tail -20 $(ECO)/gds.log; exit 1)
	grep "^gds:" $(ECO)/gds.log

# cells added, removed and resized against the base, at most 3% of its cells
check-eco-changes: $(FLOW)/final.def $(ECO)/final.def scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(FLOW)/final.def --eco $(ECO)/final.def

check-eco-changes-fails:
	@mkdir -p $(CHECKS)/cases
	@for name in eco_cap eco_removed eco_moved; do \
		case=tests/cases/checks/$$name; report=$(CHECKS)/cases/$$name.txt; \
		if python3 scripts/eco_changes.py --base $$case/base.def --eco $$case/eco.def > $$report 2>&1; then \
			echo "the check passed the bad case $$case"; exit 1; \
		fi; \
		$(call expected_lines,$$case,$$report); \
	done

# the project's own checks on the ECO layout
ECO_CHECKS = CHECKS=build/checks_eco CHECK_NETLIST=$(ECO)/final.v CHECK_DEF=$(ECO)/final.def \
	CHECK_SPEF=$(ECO)/final.spef CLOCK_LAYOUT=$(ECO) CLOCK_SDC_DIR=$(ECO) EQ_NETLIST=$(ECO)/final.v EQ_DIR=$(ECO)/eq

own-checks-eco: $(ECO)/final.def eco-sdc
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) clock-report check-scan check-fourstate check-cell-mix \
		check-async-fanout check-eco-changes eq-eco

# equivalence of the ECO netlist with the frozen RTL
eq-eco: $(ECO)/final.v
	$(MAKE) --no-print-directory EQ_NETLIST=$(ECO)/final.v EQ_DIR=$(ECO)/eq eq
