# released testbench with the stepping's patch, in a copy
TB := $(wildcard tb/*)

.PHONY: eco2-bench-sources

eco2-bench-sources: $(ECO2)/tb.stamp

$(ECO2)/tb.stamp: $(TB) eco2/tb.patch
	rm -rf $(ECO2)/tb && mkdir -p $(ECO2)/tb
	cp $(TB) $(ECO2)/tb/
	patch --quiet -p0 -d $(ECO2) < eco2/tb.patch
	sha256sum $^ | sed 's| .*/| |' > $@
