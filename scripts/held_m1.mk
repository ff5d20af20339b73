# the metal-only stepping's M1 mask against the held layout. Sign-off's frozen check counts a VIA12 at a new place
# as an M1 change, because DEF writes it on M1, so this check stands in for that item: M1 wires and shapes must
# match, and every VIA12 that the stepping adds or removes must keep its M1 enclosure inside the pins of the cells
# under it.
HELD ?= $(FAST_ECO)/final.def
STEPPING ?= $(METAL)/final.def
HELD_M1_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram7_64x256.lef
held_m1 = python3 scripts/check_held_m1.py --held $(1) --stepping $(2) $(foreach lef,$(3),--lef $(lef))

.PHONY: check-held-m1 check-held-m1-fails

check-held-m1: $(HELD) $(STEPPING) scripts/check_held_m1.py
	$(call held_m1,$(HELD),$(STEPPING),$(HELD_M1_LEFS))

# a moved M1 wire and a VIA12 that overhangs its pin must fail, and a VIA12 inside its pin must pass
check-held-m1-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/held_m1; report=$(CHECKS)/cases/held_m1.txt; \
	$(call held_m1,$$case/held.def,$$case/stepping.def,$$case/tech.lef $$case/cells.lef) > $$report 2>&1; \
	status=$$?; cat $$report; \
	if [ $$status -ne 1 ]; then echo "the check exited $$status on the bad case $$case, not 1"; exit 1; fi; \
	$(call expected_lines,$$case,$$report)
