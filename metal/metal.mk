# the grade's first metal-only stepping, sre_1600_metal: the next stepping's RTL and bench with two reset constants
# changed, DEC_CFG.MAX_ITER and the revision byte of ID
METAL_RTL = $(patsubst rtl/%,$(METAL)/rtl/%,$(RTL))
METAL_SYNTH_SOURCES = $(filter-out %/fakeram7_64x256.sv,$(METAL_RTL))

.PHONY: metal-sources metal-bench-sources metal-synth

metal-sources: $(METAL)/rtl.stamp
metal-bench-sources: $(METAL)/tb.stamp

# released RTL with the next stepping's patch and then the stepping's own, in a copy
$(METAL)/rtl.stamp: $(RTL) eco2/rtl.patch metal/rtl.patch
	rm -rf $(METAL)/rtl && mkdir -p $(METAL)/rtl
	cp $(RTL) $(METAL)/rtl/
	patch --quiet -p0 -d $(METAL) < eco2/rtl.patch
	patch --quiet -p0 -d $(METAL) < metal/rtl.patch
	sha256sum $^ | sed 's| .*/| |' > $@

$(METAL_RTL): $(METAL)/rtl.stamp

# released testbench with both patches, in the same order
$(METAL)/tb.stamp: $(TB) eco2/tb.patch metal/tb.patch
	rm -rf $(METAL)/tb && mkdir -p $(METAL)/tb
	cp $(TB) $(METAL)/tb/
	patch --quiet -p0 -d $(METAL) < eco2/tb.patch
	patch --quiet -p0 -d $(METAL) < metal/tb.patch
	sha256sum $^ | sed 's| .*/| |' > $@

# synthesis of the patched RTL at the grade's constraints and effort, the reference for equivalence
metal-synth: $(METAL)/synth/sre.v

$(METAL)/synth.stamp: $(METAL)/rtl.stamp tools/synth.tcl $(FAST)/sre_func.sdc FORCE
	$(stamp)

$(METAL)/synth/sre.v: $(METAL)/synth.stamp
	rm -rf $(METAL)/synth && mkdir -p $(METAL)/synth
	SYNTH_EFFORT=high $(call synthesize,$(METAL)/synth,$(FAST)/sre_func.sdc,$(TOP),$(METAL_SYNTH_SOURCES)) \
		> $(METAL)/synth/synth.log 2>&1 || (tail -20 $(METAL)/synth/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(METAL)/synth/synth.log
