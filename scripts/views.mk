# hand-off views of the routed block, for the base in build/views/base and the ECO in build/views/eco
VIEWS ?= build/views/base
VIEW_SDC_DIR ?= constraints
VIEW_CORNERS := SS TT FF

# the layout's files are named by their full path, so that make takes them as they stand and never reruns
# the flow for the views: build the layout first
LAYOUT ?= $(abspath $(FLOW))

.PHONY: views view-files

views: $(FLOW)/final.gds $(ECO)/final.gds eco-sdc
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory VIEWS=build/views/eco LAYOUT=$(abspath $(ECO)) VIEW_SDC_DIR=$(ECO) view-files

view-files: $(VIEWS)/sre.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sre_$(corner).lib) $(VIEWS)/sre.v \
	$(VIEWS)/sre.spef $(VIEWS)/sre.gds $(VIEWS)/sre_func.sdc $(VIEWS)/sre_shift.sdc
	ls -l $^

# abstract
$(VIEWS)/sre.lef: $(LAYOUT)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)/work
	THREADS=$(THREADS) LAYOUT=$(LAYOUT) LEF=$@ $(call layout,flow/views.tcl) > $(VIEWS)/work/lef.log 2>&1 \
		|| (tail -20 $(VIEWS)/work/lef.log; exit 1)

# timing models, one session a corner
$(VIEWS)/work/sre_func_model.sdc: $(VIEW_SDC_DIR)/sre_func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/sre_%.lib: $(LAYOUT)/final.odb $(LAYOUT)/final.spef $(VIEWS)/work/sre_func_model.sdc flow/views.tcl
	THREADS=$(THREADS) LAYOUT=$(LAYOUT) CORNER=$* SDC=$(VIEWS)/work/sre_func_model.sdc LIBERTY=$@ \
		$(call layout,flow/views.tcl) > $(VIEWS)/work/lib_$*.log 2>&1 || (tail -20 $(VIEWS)/work/lib_$*.log; exit 1)
	grep "^views:" $(VIEWS)/work/lib_$*.log

# netlist, parasitics, layout and constraints as the flow wrote them
$(VIEWS)/sre.v: $(LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sre.spef: $(LAYOUT)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sre.gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sre_%.sdc: $(VIEW_SDC_DIR)/sre_%.sdc
	@mkdir -p $(@D)
	cp $< $@
