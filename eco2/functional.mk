# functional patch of the routed ECO database: cones copied from the patched synthesis, then placed, scanned,
# clocked and routed incrementally
ECO2_FUNC := $(ECO2)/func
ECO2_FUNC_ENV = THREADS=8 SDC=$(ECO)/sre_func.sdc START=$(ECO)/final.odb PATCH=$(ECO2_FUNC)/patch.tcl
ECO2_LEFS = $(filter-out %_tech_1x_201209.lef,$(LEFS))

.PHONY: eco2-patch eco2-placed eco2-patched eq-eco2-placed eq-eco2-patched check-scan-eco2

eco2-patch: $(ECO2_FUNC)/patch.tcl
eco2-placed: $(ECO2_FUNC)/placed.odb
eco2-patched: $(ECO2)/patched.odb

# changed endpoints and the odb edits
$(ECO2_FUNC)/patch.tcl: eco2/cone_patch.py $(FLOW)/synth/sre.v $(ECO2)/synth/sre.v $(ECO)/final.v
	@mkdir -p $(@D)
	python3 eco2/cone_patch.py --released $(FLOW)/synth/sre.v --patched $(ECO2)/synth/sre.v \
		--layout $(ECO)/final.v $(foreach lef,$(ECO2_LEFS),--lef $(lef)) --tcl $@.new \
		--report $(ECO2_FUNC)/patch.txt --list $(ECO2_FUNC)/endpoints.txt && mv $@.new $@

# the patch placed and legalised, without routes, for the equivalence proof ahead of routing
$(ECO2_FUNC)/placed.odb: eco2/functional.tcl $(ECO2_FUNC)/patch.tcl $(ECO)/final.odb $(ECO)/sre_func.sdc \
		flow/corners.tcl flow/constraints.tcl
	$(ECO2_FUNC_ENV) OUT=$(ECO2_FUNC) ROUTE=0 $(call layout,eco2/functional.tcl) > $(ECO2_FUNC)/placed.log 2>&1 \
		|| (tail -20 $(ECO2_FUNC)/placed.log; exit 1)
	grep -E "^(eco2|clock|scan):" $(ECO2_FUNC)/placed.log

$(ECO2_FUNC)/placed.v: $(ECO2_FUNC)/placed.odb

eq-eco2-placed: $(ECO2_FUNC)/placed.v
	$(MAKE) --no-print-directory eq-eco2 EQ2_NETLIST=$< EQ2_DIR=$(ECO2_FUNC)/eq_placed

# routed, once the placed patch is proved
$(ECO2)/patched.odb: $(ECO2_FUNC)/placed.proved
	$(ECO2_FUNC_ENV) OUT=$(ECO2) ROUTE=1 $(call layout,eco2/functional.tcl) > $(ECO2_FUNC)/patched.log 2>&1 \
		|| (tail -20 $(ECO2_FUNC)/patched.log; exit 1)
	grep -E "^(eco2|clock|scan):" $(ECO2_FUNC)/patched.log

$(ECO2_FUNC)/placed.proved: $(ECO2_FUNC)/placed.v
	$(MAKE) --no-print-directory eq-eco2 EQ2_NETLIST=$< EQ2_DIR=$(ECO2_FUNC)/eq_placed
	touch $@

$(ECO2)/patched.def $(ECO2)/patched.v: $(ECO2)/patched.odb

eq-eco2-patched: $(ECO2)/patched.v
	$(MAKE) --no-print-directory eq-eco2 EQ2_NETLIST=$< EQ2_DIR=$(ECO2_FUNC)/eq

check-scan-eco2: $(ECO2)/patched.v
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(ECO2)/patched.v CHECK_DEF=$(ECO2)/patched.def \
		CHECKS=$(ECO2_FUNC)/checks
