# the metal-only stepping's layout: spare cells and tie connections rewired on the grade's closed database, whose
# DEF and netlist must match their digests first, since the metal masks fit only the base layers that were made
METAL_ENV = THREADS=$(THREADS) OUT=$(METAL) SDC=$(FAST)/sre_func.sdc

.PHONY: check-held metal metal-gds metal-check-route eq-metal own-checks-metal

check-held: $(FAST_ECO)/final.def $(FAST_ECO)/final.v
	grep -F " $(FAST_ECO)/final." runs/released.sha256 | sha256sum --strict -c

metal: $(METAL)/final.def
metal-gds: $(METAL)/final.gds

$(METAL)/final.stamp: metal/metal.tcl $(FAST_LATE) $(FAST_ECO)/final.def FORCE
	$(stamp)

$(METAL)/final.def: $(METAL)/final.stamp
	$(MAKE) --no-print-directory check-held
	$(METAL_ENV) START=$(FAST_ECO)/final.odb $(call layout,metal/metal.tcl) > $(METAL)/final.log 2>&1 \
		|| (tail -20 $(METAL)/final.log; exit 1)
	grep "^metal:" $(METAL)/final.log

$(METAL)/final.v $(METAL)/final.spef $(METAL)/final.odb: $(METAL)/final.def

$(METAL)/final.gds: $(METAL)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) > $(METAL)/gds.log 2>&1 \
		|| (tail -20 $(METAL)/gds.log; exit 1)
	grep "^gds:" $(METAL)/gds.log

# router violations and negative slack outside tb/pending
metal-check-route: $(METAL)/final.def
	python3 scripts/check_route.py --design sre_1600_metal --stage metal --log $(METAL)/final.log --pending tb/pending

# equivalence of the stepping's netlist with its patched RTL
eq-metal: $(METAL)/final.v $(METAL)/synth/sre.v
	$(MAKE) --no-print-directory EQ_NETLIST=$(METAL)/final.v EQ_DIR=$(METAL)/eq \
		EQ_SOURCES="$(METAL_SYNTH_SOURCES)" EQ_STAGES=$(METAL)/synth/stages eq

# the project's own checks on the stepping's layout
METAL_CHECKS = CHECKS=build/checks_metal CHECK_NETLIST=$(METAL)/final.v CHECK_DEF=$(METAL)/final.def \
	CHECK_SPEF=$(METAL)/final.spef CLOCK_LAYOUT=$(METAL) CLOCK_SDC_DIR=$(FAST) FOURSTATE_RTL="$(METAL_RTL)" FOURSTATE_ARGS=+id=53524502 \
	CHECK_CHAINS=doc/chains/1600.txt

own-checks-metal: $(METAL)/final.def fast-sdc
	$(MAKE) --no-print-directory -k $(METAL_CHECKS) clock-report check-scan check-fourstate check-cell-mix check-async-fanout eq-metal
