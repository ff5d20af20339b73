# hand-off views of the routed databases, each in build/views/NAME. A database is named in VIEW_DATABASES and
# described by VIEW_NAME: its layout folder, the folder of its constraints and its sign-off timing summary.
# The folders become prerequisites where this file is included, so a variable that names them must be set before.
VIEW_DATABASES = base eco eco2 1600 metal
VIEW_base = $(FLOW) constraints runs/timing_base.rst
VIEW_eco = $(ECO) $(ECO) runs/timing_eco.rst
VIEW_eco2 = build/eco2 $(ECO) runs/timing_eco2.rst
VIEW_1600 = $(FAST_ECO) $(FAST) runs/timing_1600.rst
VIEW_metal = $(METAL) $(FAST) runs/timing_1600_metal.rst

VIEWS ?= build/views/base
VIEW_SDC_DIR ?= constraints
VIEW_CORNERS := SS TT FF
VIEW_SDC_FILES := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),sre_$(mode)_$(corner).sdc))
VIEW_LIBERTY := build/views/liberty

# the layout's files are named by their full path, so that make takes them as they stand and never reruns
# the flow for the views: build the layout first
LAYOUT ?= $(abspath $(FLOW))

.PHONY: views view-files check-views check-views-fails view-timings

# two sessions side by side, of four threads each
views: $(foreach name,$(VIEW_DATABASES),$(word 1,$(VIEW_$(name)))/final.gds)
	$(foreach name,$(VIEW_DATABASES),$(MAKE) --no-print-directory -j2 THREADS=4 VIEWS=build/views/$(name) \
		LAYOUT=$(abspath $(word 1,$(VIEW_$(name)))) VIEW_SDC_DIR=$(word 2,$(VIEW_$(name))) view-files &&) true

view-files: $(VIEWS)/sre.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sre_$(corner).lib) $(VIEWS)/sre.v \
	$(VIEWS)/sre.spef $(VIEWS)/sre.gds $(addprefix $(VIEWS)/,$(VIEW_SDC_FILES))
	ls -l $^

# abstract
$(VIEWS)/sre.lef: $(LAYOUT)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)/work
	THREADS=$(THREADS) LAYOUT=$(LAYOUT) LEF=$@ $(call layout,flow/views.tcl) > $(VIEWS)/work/lef.log 2>&1 \
		|| (tail -20 $(VIEWS)/work/lef.log; exit 1)

# run-time copies of the kit's sequential cells, with the condition taken off the clock gate's falling clock arc
VIEW_SEQUENTIAL = $(foreach lib,$(wildcard $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_*_nldm_2*.lib)), \
	$(VIEW_LIBERTY)/$(notdir $(lib)))

$(VIEW_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $< > $@

# timing models, one session a corner, from the corner's functional view SDC and the view parasitics
# the SDC loses its driving cell, so that no arc counts the clock port's driver
MODEL_SETTINGS = tools/model_settings.tcl
$(VIEWS)/work/sre_func_%_model.sdc: $(VIEWS)/sre_func_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/sre_%.lib: $(LAYOUT)/final.odb $(VIEWS)/work/sre_func_%_model.sdc $(VIEWS)/sre.spef flow/views.tcl \
		scripts/view_libraries.tcl $(VIEW_SEQUENTIAL) $(MODEL_SETTINGS)
	THREADS=$(THREADS) LAYOUT=$(LAYOUT) CORNER=$* SDC=$(VIEWS)/work/sre_func_$*_model.sdc SPEF=$(VIEWS)/sre.spef \
		LIBRARIES=scripts/view_libraries.tcl VIEW_LIBERTY=$(VIEW_LIBERTY) LIBERTY=$@.new MODEL_SETTINGS=$(MODEL_SETTINGS) \
		$(call layout,flow/views.tcl) > $(VIEWS)/work/lib_$*.log 2>&1 && mv $@.new $@ \
		|| { tail -20 $(VIEWS)/work/lib_$*.log; false; }
	grep "^views:" $(VIEWS)/work/lib_$*.log

# netlist and layout as the flow wrote them
$(VIEWS)/sre.v: $(LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sre.gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# parasitics extracted again from the layout by OpenROAD, as sign-off extracts them
$(VIEWS)/sre.spef: $(LAYOUT)/final.def scripts/view_spef.tcl
	@mkdir -p $(VIEWS)/work
	DEF=$< SPEF=$@.new openroad -exit scripts/view_spef.tcl > $(VIEWS)/work/spef.log 2>&1 \
		|| (tail -20 $(VIEWS)/work/spef.log; exit 1)
	mv $@.new $@

# constraints of each mode with the port budgets' reference registers written out, one session a corner, because
# the register nearest the mean arrival differs between corners
VIEW_SDC_INPUTS = $(VIEWS)/sre.v $(VIEWS)/sre.spef scripts/view_sdc.tcl scripts/view_libraries.tcl $(VIEW_SEQUENTIAL)
view_sdc = THREADS=$(THREADS) NETLIST=$(VIEWS)/sre.v SPEF=$(VIEWS)/sre.spef SDC=$(1) OUT=$(2).new CORNER=$(3) \
	VIEW_LIBERTY=$(VIEW_LIBERTY) openroad -exit scripts/view_sdc.tcl > $(2:$(VIEWS)/%.sdc=$(VIEWS)/work/%.log) 2>&1 \
	&& mv $(2).new $(2) && grep "^view sdc:" $(2:$(VIEWS)/%.sdc=$(VIEWS)/work/%.log) \
	|| { tail -20 $(2:$(VIEWS)/%.sdc=$(VIEWS)/work/%.log); false; }

$(VIEWS)/sre_func_%.sdc: $(VIEW_SDC_DIR)/sre_func.sdc $(VIEW_SDC_INPUTS)
	$(call view_sdc,$<,$@,$*)

$(VIEWS)/sre_shift_%.sdc: $(VIEW_SDC_DIR)/sre_shift.sdc $(VIEW_SDC_INPUTS)
	$(call view_sdc,$<,$@,$*)

# worst setup and hold of each database's views alone, one session a mode and corner, held to its sign-off run
VIEW_TIMINGS = $(foreach name,$(VIEW_DATABASES),$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS), \
	build/views/$(name)/timing/$(mode)_$(corner).txt)))
view_timing = VIEWS=$(1) MODE=$(2) CORNER=$(3) VIEW_LIBERTY=$(VIEW_LIBERTY) REPORT=$(4).new \
	sta -no_splash -exit scripts/view_timing.tcl > $(4:.txt=.log) 2>&1 && mv $(4).new $(4) \
	|| { tail -20 $(4:.txt=.log); false; }

check-views: views
	$(MAKE) --no-print-directory -j2 view-timings
	@status=0; $(foreach name,$(VIEW_DATABASES),python3 scripts/check_views.py --database $(name) \
		--signoff $(word 3,$(VIEW_$(name))) $(filter build/views/$(name)/%,$(VIEW_TIMINGS)) || status=1;) exit $$status

view-timings: $(VIEW_TIMINGS)

define view_timing_rule
build/views/$(1)/timing/%.txt: build/views/$(1)/sre.v build/views/$(1)/sre.spef \
	$(addprefix build/views/$(1)/,$(VIEW_SDC_FILES)) scripts/view_timing.tcl scripts/view_libraries.tcl $(VIEW_SEQUENTIAL)
	@mkdir -p $$(@D)
	$$(call view_timing,build/views/$(1),$$(firstword $$(subst _, ,$$*)),$$(lastword $$(subst _, ,$$*)),$$@)
	cat $$@
endef
$(foreach name,$(VIEW_DATABASES),$(eval $(call view_timing_rule,$(name))))

# the same comparison on the base's functional views with one port budget changed, which must fail
check-views-fails: views
	@case=tests/cases/views_budget; bad=build/views/bad; mkdir -p $$bad; \
	sed -f $$case/edit.sed build/views/base/sre_func_FF.sdc > $$bad/sre_func_FF.sdc; \
	cmp -s build/views/base/sre_func_FF.sdc $$bad/sre_func_FF.sdc \
		&& { echo "the edit of $$case changed nothing"; exit 1; }; \
	ln -sf ../base/sre.v $$bad/sre.v; ln -sf ../base/sre.spef $$bad/sre.spef; \
	$(call view_timing,$$bad,func,FF,$$bad/func_FF.txt) || exit 1; \
	if python3 scripts/check_views.py --database bad --signoff $(word 3,$(VIEW_base)) $$bad/func_FF.txt \
			> $$bad/report.txt 2>&1; then \
		cat $$bad/report.txt; echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	cat $$bad/report.txt; $(call expected_lines,$$case,$$bad/report.txt)

# the crossings between clk_core and s_axil_aclk with the lite clock's pin offset from the core clock's, held to the
# bound that the integration notes give each database: LITE_OFFSET_NAME = ps late, ps early. The crossings lie inside
# the block, where timing on its views alone cannot see them, so the chip's clock tree must keep the two pins within
# this bound. One session a corner, from the view files alone.
LITE_OFFSET_base = 25 23
LITE_OFFSET_eco = 20 18
LITE_OFFSET_eco2 = 20 18
LITE_OFFSET_1600 = 16 23
LITE_OFFSET_metal = 16 14
offset_name = $(word 1,$(LITE_OFFSET_$(1)))_$(word 2,$(LITE_OFFSET_$(1)))
OFFSET_REPORTS = $(foreach name,$(VIEW_DATABASES),$(foreach corner,$(VIEW_CORNERS), \
	build/views/$(name)/offset/$(corner)_$(call offset_name,$(name)).txt))
lite_offset = VIEWS=$(1) CORNER=$(2) OFFSETS="$(3)" VIEW_LIBERTY=$(VIEW_LIBERTY) REPORT=$(4).new \
	sta -no_splash -exit scripts/lite_offset.tcl > $(4:.txt=.log) 2>&1 && mv $(4).new $(4) \
	|| { tail -20 $(4:.txt=.log); false; }
check_offset = python3 scripts/check_offset.py --database $(1) --late $(2) --early $(3) \
	$(foreach corner,$(VIEW_CORNERS),--corner $(corner)) $(4)

.PHONY: check-lite-offset check-lite-offset-fails lite-offsets bad-lite-offset

check-lite-offset: views
	$(MAKE) --no-print-directory -j2 lite-offsets

lite-offsets: $(OFFSET_REPORTS)
	@status=0; $(foreach name,$(VIEW_DATABASES),$(call check_offset,$(name),$(word 1,$(LITE_OFFSET_$(name))), \
		$(word 2,$(LITE_OFFSET_$(name))),$(filter build/views/$(name)/%,$(OFFSET_REPORTS))) || status=1;) \
	exit $$status

define offset_rule
build/views/$(1)/offset/%_$(call offset_name,$(1)).txt: build/views/$(1)/sre.v build/views/$(1)/sre.spef \
	build/views/$(1)/sre_func_%.sdc scripts/lite_offset.tcl scripts/view_libraries.tcl $(VIEW_SEQUENTIAL)
	@mkdir -p $$(@D)
	$$(call lite_offset,build/views/$(1),$$*,0 $(word 1,$(LITE_OFFSET_$(1))) -$(word 2,$(LITE_OFFSET_$(1))),$$@)
	grep -c "^offset" $$@
endef
$(foreach name,$(VIEW_DATABASES),$(eval $(call offset_rule,$(name))))

# the grade's crossings at FF with a bound one ps wider than the layout allows, which must fail
check-lite-offset-fails: views
	$(MAKE) --no-print-directory bad-lite-offset

bad-lite-offset:
	@case=$(CHECK_CASES)/lite_offset; bad=build/views/bad_offset; mkdir -p $$bad; \
	read late early < $$case/bound.txt; \
	$(call lite_offset,build/views/1600,FF,0 $$late -$$early,$$bad/FF.txt) || exit 1; \
	if python3 scripts/check_offset.py --database 1600 --late $$late --early $$early --corner FF $$bad/FF.txt \
			> $$bad/report.txt 2>&1; then \
		cat $$bad/report.txt; echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	cat $$bad/report.txt; $(call expected_lines,$$case,$$bad/report.txt)
