# port timing of the hand-off Liberty models against flat timing of the view netlist, both inside the wrapper
# sre_wrapper under one SDC, for every database and corner. The view files are named by their full path, so that
# make takes them as they stand and never rebuilds a view for this check.
MODEL_TOLERANCE = 2
MODEL_TRANSITION = 30
# scan_en is held at 0, and hold does not apply to the asynchronous reset pins
MODEL_UNCHECKED = setup:scan_en hold:scan_en hold:rst_core_n hold:s_axil_aresetn
MODEL_SCRIPTS = scripts/model_timing.tcl scripts/view_libraries.tcl $(VIEW_SEQUENTIAL)
MODEL_REPORTS = $(foreach name,$(VIEW_DATABASES),$(foreach corner,$(VIEW_CORNERS),$(foreach kind,model flat, \
	build/views/$(name)/models/$(kind)_$(corner).txt)))
MODEL_CONSTRAINTS = $(foreach name,$(VIEW_DATABASES),$(foreach corner,$(VIEW_CORNERS), \
	build/views/$(name)/models/top_$(corner).sdc))

# one session: $(call model_timing,KIND,DATABASE,VIEWS,CORNER,REPORT), with the wrapper files in REPORT's folder
model_timing = KIND=$(1) DATABASE=$(2) VIEWS=$(3) CORNER=$(4) WRAPPER=$(dir $(5))wrapper.v \
	SDC=$(dir $(5))top_$(4).sdc PORT_SPEF=$(dir $(5))ports.spef VIEW_LIBERTY=$(VIEW_LIBERTY) REPORT=$(5).new \
	timeout 30m sta -no_splash -exit scripts/model_timing.tcl > $(5:.txt=.log) 2>&1 && mv $(5).new $(5) \
	|| { tail -20 $(5:.txt=.log); false; }
check_models = python3 scripts/check_models.py compare --database $(1) --tolerance $(MODEL_TOLERANCE) \
	$(addprefix --unchecked ,$(MODEL_UNCHECKED)) $(2)

.PHONY: check-models check-models-fails model-reports
.SECONDARY: $(MODEL_CONSTRAINTS)

# two sessions side by side, each about 2 GB for the flat netlist
check-models:
	$(MAKE) --no-print-directory -j2 model-reports
	@status=0; $(foreach name,$(VIEW_DATABASES),$(call check_models,$(name), \
		$(filter build/views/$(name)/%,$(MODEL_REPORTS))) > build/views/$(name)/models/report.txt 2>&1 \
		|| status=1; cat build/views/$(name)/models/report.txt;) exit $$status

model-reports: $(MODEL_REPORTS)

define model_rule
build/views/$(1)/models/wrapper.v: $(abspath build/views/$(1)/sre.v) scripts/check_models.py
	@mkdir -p $$(@D)
	python3 scripts/check_models.py wrapper --netlist $$< --out $$@

build/views/$(1)/models/ports.spef: $(abspath build/views/$(1)/sre.spef) scripts/check_models.py
	@mkdir -p $$(@D)
	python3 scripts/check_models.py port-spef --spef $$< --out $$@

build/views/$(1)/models/top_%.sdc: $(abspath build/views/$(1))/sre_func_%.sdc scripts/check_models.py
	@mkdir -p $$(@D)
	python3 scripts/check_models.py constraints --sdc $$< --corner $$* --transition $(MODEL_TRANSITION) --out $$@

build/views/$(1)/models/model_%.txt: $(abspath build/views/$(1))/sre_%.lib build/views/$(1)/models/wrapper.v \
		build/views/$(1)/models/top_%.sdc $(MODEL_SCRIPTS)
	$$(call model_timing,model,$(1),build/views/$(1),$$*,$$@)
	tail -1 $$(@:.txt=.log)

build/views/$(1)/models/flat_%.txt: $(abspath build/views/$(1)/sre.v) $(abspath build/views/$(1)/sre.spef) \
		build/views/$(1)/models/wrapper.v build/views/$(1)/models/ports.spef build/views/$(1)/models/top_%.sdc \
		$(MODEL_SCRIPTS)
	$$(call model_timing,flat,$(1),build/views/$(1),$$*,$$@)
	tail -1 $$(@:.txt=.log)
endef
$(foreach name,$(VIEW_DATABASES),$(eval $(call model_rule,$(name))))

# the base's FF model with the early clock-to-output arc of irq taken out, so that hold at irq reads the late arc,
# as a fast model that carries the slow corner's clock-to-output would. The check must fail at irq.
MODEL_CASE = $(CHECK_CASES)/model_early_arc
MODEL_BAD = build/views/bad_model

check-models-fails: build/views/base/models/flat_FF.txt build/views/base/models/top_FF.sdc \
		build/views/base/models/wrapper.v $(MODEL_SCRIPTS)
	@mkdir -p $(MODEL_BAD)/models; \
	sed -f $(MODEL_CASE)/edit.sed build/views/base/sre_FF.lib > $(MODEL_BAD)/sre_FF.lib; \
	cmp -s build/views/base/sre_FF.lib $(MODEL_BAD)/sre_FF.lib \
		&& { echo "the edit of $(MODEL_CASE) changed nothing"; exit 1; }; \
	cp build/views/base/models/wrapper.v build/views/base/models/top_FF.sdc $(MODEL_BAD)/models/; \
	$(call model_timing,model,base,$(MODEL_BAD),FF,$(MODEL_BAD)/models/model_FF.txt) || exit 1; \
	if $(call check_models,base,$(MODEL_BAD)/models/model_FF.txt build/views/base/models/flat_FF.txt) \
			> $(MODEL_BAD)/models/report.txt 2>&1; then \
		cat $(MODEL_BAD)/models/report.txt; echo "the check passed the bad case $(MODEL_CASE)"; exit 1; \
	fi; \
	cat $(MODEL_BAD)/models/report.txt; $(call expected_lines,$(MODEL_CASE),$(MODEL_BAD)/models/report.txt)
